# Share of register clock pins and SRAM clock pins behind a clock gate, on a level's database
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# A clock pin is gated when its net's driver, followed back through buffers and inverters, is a
# clock gate.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}

# spare flops are unclocked and left out
set registers 0
set gated_registers 0
set sram_pins 0
set gated_sram_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    foreach pin {rclk wclk} {
      incr sram_pins
      incr gated_sram_pins [behind_gate [$inst findITerm $pin]]
    }
    continue
  }
  if {![[$inst getMaster] isSequential] || [string match ICG* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  incr registers
  incr gated_registers [behind_gate $clock]
}
if {$registers == 0} {
  puts "FAIL: no clocked register found in $::env(LAYOUT_ODB)"
  exit 1
}
puts [format "FIGURE registers %d" $registers]
puts [format "FIGURE registers_behind_gate_pct %.1f" [expr {100.0 * $gated_registers / $registers}]]
puts [format "FIGURE sram_clock_pins %d" $sram_pins]
puts [format "FIGURE sram_clock_pins_behind_gate %d" $gated_sram_pins]
