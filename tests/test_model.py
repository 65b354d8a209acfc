"""Tests of the reference model and of the committed flit vectors."""

import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
VECTORS = REPOSITORY / "tests" / "cases" / "vectors"
sys.path.insert(0, str(REPOSITORY / "model"))

import fmw_ref  # noqa: E402
from fmw_ref import Engine, EngineBusy, Put  # noqa: E402

FULL = 0xFFFF


def engine_with_window(node_count=0, node_base=0, base=0x0000_1000_0000, limit=0x0000_1FFF_FFFF):
    engine = Engine()
    engine.program_window(0, base, limit, 0x1234_5678, node_base, node_count)
    return engine


def line_in_set(set_index, tag, base=0x0000_1000_0000):
    return base + tag * 0x1000 + set_index * 64


def send_all(engine):
    return {rail: engine.drain(rail) for rail in range(fmw_ref.RAILS)}


# Hash and multiply-high

def test_hash_hand_worked():
    # x = 1, then 0x2001, unchanged by >> 17, then 0x2001 ^ 0x40020, then ^ 0x21000000
    assert fmw_ref.line_hash(1, 0) == 0x2104_2021
    # a[41:32] folds onto the low bits
    assert fmw_ref.line_hash(1 << 32, 0) == 0x2104_2021
    assert fmw_ref.line_hash((0x3FF << 32) | 0x3FF, 0) == 0
    # bit 31 is shifted out by << 13 and << 5: 0x80000000, 0x80004000, then ^ 0x00080000;
    # the low byte is zero, so << 24 adds nothing
    assert fmw_ref.line_hash(0, 0x8000_0000) == 0x8008_4000
    assert fmw_ref.line_hash(0x2_0000_0000, 0x8000_0002) == 0x8008_4000


def test_multiply_high_hand_worked():
    # h = 0x21042021, p = 0x1082_1010_8000
    assert fmw_ref.destination(1, 0, 10, 0x8000) == (10 + 0x1082, 0)
    # h = 0x80084000, p = h, rail = p[31:30]
    assert fmw_ref.destination(0, 0x8000_0000, 10, 1) == (10, 2)
    # p = 0x1_8018_C000
    assert fmw_ref.destination(0, 0x8000_0000, 10, 3) == (11, 2)
    # p = 0x8007_BFF7_C000, and 0xFFF0 + 0x8007 wraps to 0x7FF7
    assert fmw_ref.destination(0, 0x8000_0000, 0xFFF0, 0xFFFF) == (0x7FF7, 2)
    assert fmw_ref.destination(0, 0x8000_0000, 77, 0) == (77, 0)


def test_destination_is_kept_with_the_line():
    engine = engine_with_window(node_count=5000, node_base=300)
    address = 0x0000_1234_5640
    engine.store(address, 1, FULL)
    engine.program_window(0, 0x0000_1000_0000, 0x0000_1FFF_FFFF, 0xFFFF_0000, 7, 9)
    engine.store(address + 0x10, 2, FULL)
    engine.fence_request(0)
    (put,) = [put for puts in send_all(engine).values() for put in puts]
    assert (put.node, put.rail) == fmw_ref.destination(address >> 6, 0x1234_5678, 300, 5000)


# Window match

def test_window_match_lowest_index_wins():
    engine = Engine()
    engine.program_window(0, 0x0000_1000_1000, 0x0000_1000_1FFF, 0, 0, 0)
    engine.program_window(1, 0x0000_1000_0000, 0x0000_1000_FFFF, 0, 0, 0)
    engine.program_window(3, 0x0000_1000_0000, 0x0000_1000_FFFF, 0, 0, 0)
    assert engine.match(0x0000_1000_1000 >> 6) == 0
    assert engine.match(0x0000_1000_1FC0 >> 6) == 0
    assert engine.match(0x0000_1000_2000 >> 6) == 1
    assert engine.match(0x0000_1001_0000 >> 6) is None


def test_window_match_is_line_granular():
    engine = Engine()
    engine.program_window(2, 0x0000_1000_1030, 0x0000_1000_1041, 0, 0, 0)
    assert engine.match(0x0000_1000_1000 >> 6) == 2
    assert engine.match(0x0000_1000_107F >> 6) == 2
    assert engine.match(0x0000_1000_0FFF >> 6) is None
    assert engine.match(0x0000_1000_1080 >> 6) is None


def test_window_enable_bit():
    engine = Engine()
    engine.program_window(0, 0x0000_1000_0000, 0x0000_1000_FFFF, 0, 0, 0, enable=False)
    engine.program_window(1, 0x0000_1000_0000, 0x0000_1000_FFFF, 0, 0, 0)
    assert engine.match(0x0000_1000_0040 >> 6) == 1
    engine.program_window(1, 0x0000_1000_0000, 0x0000_1000_FFFF, 0, 0, 0, enable=False)
    assert engine.match(0x0000_1000_0040 >> 6) is None


def test_store_without_window_is_dropped():
    engine = engine_with_window()
    engine.store(0x0000_2000_0000, 0xAB, FULL)
    assert engine.open_lines() == []
    assert engine.irq_status == fmw_ref.IRQ_NO_WINDOW


def parameter_value(path, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", path.read_text())
    assert match is not None, f"{name} is not set in {path}"
    return int(match.group(1))


def test_window_count_matches_rtl_and_testbench():
    for path in (REPOSITORY / "rtl" / "fmw_pkg.sv", REPOSITORY / "tb" / "fmw_tb_pkg.sv"):
        assert parameter_value(path, "NUM_WINDOWS") == fmw_ref.NUM_WINDOWS, path


# Byte mask merge

def test_byte_mask_merge():
    engine = engine_with_window()
    line = 0x0000_1000_0040
    engine.store(line + 0x10, int.from_bytes(bytes(range(0x10, 0x20)), "little"), FULL)
    engine.store(line + 0x1F, int.from_bytes(bytes([0xEE] * 16), "little"), 0x0101)
    engine.store(line + 0x30, int.from_bytes(bytes([0x55] * 16), "little"), 0x8000)
    engine.fence_request(0)
    (put,) = engine.drain(0)
    expected = bytearray(64)
    expected[0x10:0x20] = bytes(range(0x10, 0x20))
    expected[0x10] = 0xEE
    expected[0x18] = 0xEE
    expected[0x3F] = 0x55
    assert put.data == bytes(expected)
    assert put.mask == (0xFFFF << 16) | (1 << 63)
    assert put.line_address == line >> 6


def test_new_line_starts_with_store_bytes_only():
    engine = engine_with_window()
    set_three = [line_in_set(3, tag) for tag in range(5)]
    engine.store(set_three[0], (1 << 128) - 1, FULL)
    for address in set_three[1:]:
        engine.store(address, 0, 0)
    engine.store(set_three[0] + 0x20, 0x77, 0x0001)
    engine.fence_request(0)
    first, reopened = [put for put in engine.drain(0) if put.line_address == set_three[0] >> 6]
    assert first.mask == 0xFFFF and first.data[:16] == bytes([0xFF] * 16)
    assert reopened.mask == 1 << 32
    assert reopened.data == bytes(32) + bytes([0x77]) + bytes(31)


def test_store_without_bytes_opens_line():
    engine = engine_with_window()
    engine.store(0x0000_1000_0080, 0x1234, 0)
    assert len(engine.open_lines()) == 1
    engine.fence_request(0)
    (put,) = engine.drain(0)
    assert put.mask == 0 and put.data == bytes(64)


# Directory and eviction order

def test_allocation_takes_lowest_free_way():
    engine = engine_with_window()
    engine.program_window(1, 0x0000_2000_0000, 0x0000_2FFF_FFFF, 0, 0, 0)
    for tag in range(2):
        engine.store(line_in_set(7, tag), 0, FULL)
        engine.store(line_in_set(7, tag, base=0x0000_2000_0000), 0, FULL)
    engine.fence_request(1)
    engine.drain(0)
    engine.acknowledge(0, fmw_ref.frame_ack(1))
    engine.acknowledge(0, fmw_ref.frame_ack(1))
    assert engine.fence_done == [(1, False)]
    assert [line is None for line in engine.sets[7]] == [False, True, False, True]
    engine.store(line_in_set(7, 2), 0, FULL)
    assert engine.sets[7][1].line_address == line_in_set(7, 2) >> 6
    engine.store(line_in_set(7, 3), 0, FULL)
    assert engine.sets[7][3].line_address == line_in_set(7, 3) >> 6


def test_full_set_evicts_oldest_line():
    engine = engine_with_window()
    lines = [line_in_set(12, tag) for tag in range(8)]
    for address in lines[:4]:
        engine.store(address, 0, FULL)
    engine.store(lines[0] + 0x10, 0, FULL)
    for address in lines[4:7]:
        engine.store(address, 0, FULL)
    evicted = [put.line_address for put in engine.pool[0]]
    assert evicted == [address >> 6 for address in lines[:3]]
    assert [line.line_address for line in engine.sets[12]] == [address >> 6 for address in (lines[4], lines[5], lines[6], lines[3])]


def program_nested_windows(engine, inner_enable=True):
    engine.program_window(1, 0x0000_1000_0000, 0x0000_1001_FFFF, 0x0BAD_F00D, 7, 1000)
    engine.program_window(0, 0x0000_1000_0000, 0x0000_1000_7FFF, 0x1234_5678, 300, 64, enable=inner_enable)


def test_store_hits_only_a_line_of_its_own_window():
    # Window 0 lies inside window 1 and is disabled after the first store opens the line under it.
    engine = Engine()
    program_nested_windows(engine)
    address = 0x0000_1000_0140
    engine.store(address + 0x20, int.from_bytes(bytes([0x11] * 16), "little"), 0x00FF)
    program_nested_windows(engine, inner_enable=False)
    engine.store(address + 0x10, int.from_bytes(bytes([0x22] * 16), "little"), FULL)
    assert sorted(line.window for line in engine.open_lines()) == [0, 1]

    engine.fence_request(1)
    (put,) = [put for puts in send_all(engine).values() for put in puts]
    assert (put.line_address, put.window, put.mask) == (address >> 6, 1, 0xFFFF << 16)
    assert put.data == bytes(16) + bytes([0x22] * 16) + bytes(32)
    assert (put.node, put.rail) == fmw_ref.destination(address >> 6, 0x0BAD_F00D, 7, 1000)
    engine.acknowledge(put.rail, fmw_ref.frame_ack(1))

    engine.fence_request(0)
    (put,) = [put for puts in send_all(engine).values() for put in puts]
    assert (put.line_address, put.window, put.mask) == (address >> 6, 0, 0xFF << 32)
    assert put.data == bytes(32) + bytes([0x11] * 8) + bytes(24)
    assert (put.node, put.rail) == fmw_ref.destination(address >> 6, 0x1234_5678, 300, 64)
    engine.acknowledge(put.rail, fmw_ref.frame_ack(0))
    assert engine.fence_done == [(1, False), (0, False)]


def test_store_of_another_window_evicts_oldest_line_of_full_set():
    engine = Engine()
    program_nested_windows(engine)
    outer = [0x0000_1000_8140 + tag * 0x1000 for tag in range(3)]
    shared = 0x0000_1000_0140
    for address in outer:
        engine.store(address, 0, FULL)
    engine.store(shared, 0, 0x00FF)
    program_nested_windows(engine, inner_enable=False)
    engine.store(shared + 0x10, 0, FULL)
    assert [put.line_address for queue in engine.pool for put in queue] == [outer[0] >> 6]
    opened = [(line.line_address, line.window) for line in engine.sets[5]]
    assert opened == [(shared >> 6, 1), (outer[1] >> 6, 1), (outer[2] >> 6, 1), (shared >> 6, 0)]


def test_early_send_takes_oldest_line_of_its_rail():
    engine = engine_with_window(node_count=0x4000)
    for tag in range(4):
        engine.store(line_in_set(5, tag), 0, FULL)
    lines = list(engine.sets[5])
    rail = lines[1].rail
    same_rail = [line for line in lines if line.rail == rail]
    put = engine.send_early(5, rail, keep=(lines[0],) if lines[0].rail == rail else ())
    expected = [line for line in same_rail if line is not lines[0]][0]
    assert put.line_address == expected.line_address
    assert engine.in_pool[0][rail] == 1
    assert engine.send_early(5, rail, keep=tuple(same_rail)) is None


def test_early_send_frees_its_way():
    engine = engine_with_window(node_count=0x4000)
    for tag in range(4):
        engine.store(line_in_set(5, tag), 0, FULL)
    way = 2
    rail = engine.sets[5][way].rail
    older = [line for line in engine.sets[5][:way] if line.rail == rail]
    engine.send_early(5, rail, keep=tuple(older))
    assert engine.sets[5][way] is None
    engine.store(line_in_set(5, 9), 0, FULL)
    assert engine.sets[5][way].line_address == line_in_set(5, 9) >> 6
    assert sum(len(queue) for queue in engine.pool) == 1


def test_rail_order_is_eviction_order():
    engine = engine_with_window(node_count=0x4000)
    opened = [line_in_set(set_index, tag) for tag in range(5) for set_index in range(64)]
    for address in opened:
        engine.store(address, address, FULL)
    evicted = [address >> 6 for address in opened[:64]]
    for rail in range(fmw_ref.RAILS):
        expected = [line for line in evicted if fmw_ref.destination(line, 0x1234_5678, 0, 0x4000)[1] == rail]
        assert [put.line_address for put in engine.drain(rail)] == expected
        assert expected


# Fences

def test_fence_walks_sets_then_ways():
    engine = engine_with_window()
    engine.program_window(1, 0x0000_2000_0000, 0x0000_2FFF_FFFF, 0, 0, 0)
    for set_index in (40, 2, 17):
        engine.store(line_in_set(set_index, 0), 0, FULL)
    for tag in range(1, 6):
        engine.store(line_in_set(2, tag), 0, FULL)
    engine.store(line_in_set(9, 0, base=0x0000_2000_0000), 0, FULL)
    engine.drain(0)
    engine.fence_request(0)
    walk = [put.line_address for put in engine.drain(0)]
    # set 2 holds tags 4, 5, 2, 3 in ways 0 to 3 after two evictions
    expected = [line_in_set(2, tag) >> 6 for tag in (4, 5, 2, 3)]
    expected += [line_in_set(17, 0) >> 6, line_in_set(40, 0) >> 6]
    assert walk == expected
    assert [line.window for line in engine.open_lines()] == [1]


def test_fence_completes_when_count_is_zero():
    engine = engine_with_window()
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.store(line_in_set(1, 0), 0, FULL)
    engine.fence_request(0)
    assert engine.fence_done == []
    with pytest.raises(EngineBusy):
        engine.store(line_in_set(2, 0), 0, FULL)
    puts = engine.drain(0)
    assert engine.win_status(0) == 2 << 16
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    assert engine.fence_done == []
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    assert engine.fence_done == [(0, False)]
    assert len(puts) == 2 and engine.open_lines() == []


def test_fence_of_empty_window_completes_at_once():
    engine = engine_with_window()
    engine.fence_request(3)
    assert engine.fence_done == [(3, False)]
    assert engine.fence is None


def test_fence_without_window_does_no_walk():
    engine = engine_with_window()
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.fence_request(fmw_ref.NUM_WINDOWS)
    assert engine.fence_done == [(fmw_ref.NUM_WINDOWS, True)]
    assert len(engine.open_lines()) == 1 and not engine.pool[0]


def test_fence_timeout():
    engine = engine_with_window()
    engine.fence_timeout = 1400
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.store(line_in_set(1, 0), 0, FULL)
    engine.fence_request(0)
    engine.advance(5000)
    assert engine.fence is not None
    engine.send(0)
    engine.advance(1000)
    engine.send(0)
    engine.advance(1399)
    assert engine.fence_done == []
    engine.advance(1)
    assert engine.fence_done == [(0, True)]
    assert engine.irq_status == fmw_ref.IRQ_FENCE_TIMEOUT
    assert engine.outstanding(0) == 0
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    assert engine.irq_status & fmw_ref.IRQ_ACK_UNDERFLOW


def test_fence_timeout_zero_disables():
    engine = engine_with_window()
    engine.fence_timeout = 0
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.fence_request(0)
    engine.drain(0)
    engine.advance(1 << 40)
    assert engine.fence_done == []


# Counts

def test_counts_split_into_pool_and_sent():
    engine = engine_with_window(node_count=0x4000)
    for set_index in range(16):
        engine.store(line_in_set(set_index, 0), 0, FULL)
    engine.fence_request(0)
    pooled = [len(engine.pool[rail]) for rail in range(fmw_ref.RAILS)]
    assert engine.in_pool[0] == pooled and sum(pooled) == 16
    sent = engine.drain(2)
    assert engine.sent[0][2] == len(sent) and engine.in_pool[0][2] == 0
    assert engine.win_status(0) == 16 << 16


def test_ack_at_zero_is_dropped():
    engine = engine_with_window()
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.fence_request(0)
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    assert engine.in_pool[0][0] == 1 and engine.irq_status == fmw_ref.IRQ_ACK_UNDERFLOW
    engine.irq_status = 0
    engine.send(0)
    engine.acknowledge(1, fmw_ref.frame_ack(0))
    assert engine.sent[0] == [1, 0, 0, 0] and engine.irq_status == fmw_ref.IRQ_ACK_UNDERFLOW
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    engine.acknowledge(0, fmw_ref.frame_ack(0))
    assert engine.sent[0] == [0, 0, 0, 0]
    assert engine.fence_done == [(0, False)]


def test_ack_beyond_windows_is_dropped():
    engine = Engine()
    for window in range(fmw_ref.NUM_WINDOWS):
        engine.program_window(window, window << 32, (window << 32) | 0xFFFF, 0, 0, 0)
        for tag in range(5):
            engine.store((window << 32) + tag * 0x1000 + window * 64, 0, FULL)
    engine.drain(0)
    for window in range(fmw_ref.NUM_WINDOWS, 16):
        engine.irq_status = 0
        engine.acknowledge(0, fmw_ref.frame_ack(window))
        assert engine.irq_status == fmw_ref.IRQ_ACK_UNDERFLOW
    assert [engine.sent[window][0] for window in range(fmw_ref.NUM_WINDOWS)] == [1] * fmw_ref.NUM_WINDOWS


def test_port_reset_clears_sent_counts_of_its_rail():
    engine = engine_with_window(node_count=0x4000)
    engine.program_window(1, 0x0000_2000_0000, 0x0000_2FFF_FFFF, 0, 0, 0)
    for tag in range(5):
        engine.store(line_in_set(50, tag, base=0x0000_2000_0000), 0, FULL)
    engine.send(0)
    for set_index in range(32):
        engine.store(line_in_set(set_index, 0), 0, FULL)
    engine.fence_request(0)
    rail = next(index for index in range(1, fmw_ref.RAILS) if engine.in_pool[0][index] >= 2)
    other = next(index for index in range(fmw_ref.RAILS) if index != rail and engine.in_pool[0][index])
    engine.send(rail)
    engine.send(other)
    in_pool = [row[:] for row in engine.in_pool]

    engine.port_reset(rail)
    assert engine.irq_status == fmw_ref.IRQ_PUTS_LOST
    assert engine.puts_lost == [True] + [False] * (fmw_ref.NUM_WINDOWS - 1)
    assert engine.sent[0][rail] == 0 and engine.sent[0][other] == 1 and engine.sent[1][0] == 1
    assert engine.in_pool == in_pool
    assert engine.win_status(0) == ((sum(in_pool[0]) + 1) << 16) | 1

    engine.port_reset(0)
    assert engine.puts_lost == [True, True] + [False] * (fmw_ref.NUM_WINDOWS - 2)
    assert engine.sent[1][0] == 0 and engine.in_pool == in_pool


def test_port_reset_without_sent_puts_flags_nothing():
    engine = engine_with_window()
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.fence_request(0)
    engine.port_reset(0)
    assert engine.irq_status == 0 and engine.puts_lost[0] is False
    assert engine.in_pool[0][0] == 1


# Framing and CRC

def test_crc_known_values():
    assert fmw_ref.crc32(bytes(92)) == 0xC2B5_26E7
    assert fmw_ref.crc32_bitwise(bytes(92)) == 0xC2B5_26E7
    assert fmw_ref.crc32_bitwise(b"123456789") == 0xCBF4_3926
    assert fmw_ref.frame_ack(1) >> 224 == 0x81C5_8AF4
    assert fmw_ref.crc32_bitwise(bytes([1]) + bytes(27)) == 0x81C5_8AF4
    zero_put = Put(0, bytes(64), 0, 0, 0, 0)
    header = fmw_ref.frame_put(zero_put)[2]
    assert header.to_bytes(32, "little")[28:] == bytes.fromhex("e726b5c2")


def test_crc_implementations_agree():
    rng = random.Random(7)
    for length in list(range(0, 40)) + [92] * 20 + [28] * 20:
        data = rng.randbytes(length)
        assert fmw_ref.crc32_bitwise(data) == fmw_ref.crc32(data)


def test_put_flit_layout():
    data = bytes(range(64))
    put = Put(line_address=0x3_FFFF_FFFF_FF, data=data, mask=0x8000_0000_0000_0001, node=0xBEEF, window=5, rail=2)
    first, second, header = fmw_ref.frame_put(put)
    assert first.to_bytes(32, "little") == data[:32]
    assert second.to_bytes(32, "little") == data[32:]
    assert header & ((1 << 64) - 1) == 0x8000_0000_0000_0001
    assert (header >> 64) & ((1 << 42) - 1) == 0x3_FFFF_FFFF_FF
    assert (header >> 106) & 0xFFFF == 0xBEEF
    assert (header >> 122) & 0xF == 5
    assert (header >> 126) & ((1 << 98) - 1) == 0
    assert header >> 224 == fmw_ref.crc32(data + header.to_bytes(32, "little")[:28])
    assert fmw_ref.unframe_put([first, second, header], 2) == put


def test_invalid_bytes_are_sent_as_zero():
    engine = engine_with_window()
    engine.store(0x0000_1000_0000, (1 << 128) - 1, 0x00F0)
    engine.fence_request(0)
    (put,) = engine.drain(0)
    first = fmw_ref.frame_put(put)[0]
    assert first == 0xFFFF_FFFF << 32


def test_corrupted_put_is_rejected():
    rng = random.Random(3)
    put = Put(0x123_4567_89AB, rng.randbytes(64), rng.getrandbits(64), 0x4321, 6, 1)
    flits = fmw_ref.frame_put(put)
    for index in range(3):
        for bit in range(256):
            corrupted = list(flits)
            corrupted[index] ^= 1 << bit
            assert fmw_ref.unframe_put(corrupted, 1) is None


def test_ack_parsing():
    rng = random.Random(4)
    payload = rng.getrandbits(220)
    flit = fmw_ref.frame_ack(6, payload)
    assert fmw_ref.parse_ack(flit) == 6
    assert fmw_ref.parse_ack(fmw_ref.frame_ack(11, payload)) == 11
    for bit in range(256):
        assert fmw_ref.parse_ack(flit ^ (1 << bit)) is None


def test_corrupted_ack_is_counted_and_dropped():
    engine = engine_with_window()
    engine.store(line_in_set(0, 0), 0, FULL)
    engine.fence_request(0)
    engine.drain(0)
    engine.acknowledge(0, fmw_ref.frame_ack(0) ^ (1 << 100))
    assert engine.sent[0][0] == 1 and engine.fence is not None
    assert engine.crc_errors == [1, 0, 0, 0]
    assert engine.irq_status == fmw_ref.IRQ_CRC_ERROR
    for _ in range(300):
        engine.acknowledge(3, 0)
    assert engine.crc_errors == [1, 0, 0, 255]


# Vector files

def test_vectors_match_generator(tmp_path):
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True, capture_output=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["directed.flits", "directed.stim", "random.flits", "random.stim"]
    for name in names:
        assert (VECTORS / name).read_bytes() == (tmp_path / name).read_bytes(), name


@pytest.mark.parametrize("name", ["directed", "random"])
def test_vector_flits_are_good_puts(name):
    flits = {rail: [] for rail in range(fmw_ref.RAILS)}
    lines = (VECTORS / f"{name}.flits").read_text().splitlines()
    assert lines[0].startswith("# Generated by model/gen_vectors.py")
    for line in lines[1:]:
        rail, flit = line.split()
        assert len(flit) == 64
        flits[int(rail)].append(int(flit, 16))
    for rail, stream in flits.items():
        assert len(stream) % 3 == 0
        for index in range(0, len(stream), 3):
            put = fmw_ref.unframe_put(stream[index:index + 3], rail)
            assert put is not None
            assert put.data == bytes(byte if (put.mask >> position) & 1 else 0 for position, byte in enumerate(put.data))
    stimulus = (VECTORS / f"{name}.stim").read_text().splitlines()
    assert stimulus[-1] == "E"
    assert (VECTORS / f"{name}.stim").stat().st_size < 2 << 20
    assert (VECTORS / f"{name}.flits").stat().st_size < 2 << 20
