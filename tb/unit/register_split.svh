// Register split of the unit benches. The bench sets MAX_BITS, builds g_copy[0..2].u_unit and
// names every register once in visit_registers().

  localparam int EARLY = 0;
  localparam int LATE = 1;
  localparam int MIXED = 2;
  localparam int EXHAUSTIVE_LIMIT = 12;
  localparam int RANDOM_COMBINATIONS = 4096;

  // register bits of the three copies, in the order of visit_registers()
  logic [MAX_BITS-1:0] early_bits;
  logic [MAX_BITS-1:0] late_bits;
  logic [MAX_BITS-1:0] mixed_bits;
  logic [MAX_BITS-1:0] early_target;
  logic [MAX_BITS-1:0] mixed_target;
  logic [MAX_BITS-1:0] load_value;
  int load_index;
  bit loading;
  int cursor;
  int register_index;
  string register_names[$];
  int register_offsets[$];
  int register_widths[$];
  int register_rows[$];
  int register_columns[$];

  // bits that sampled the event, and the combination in the mixed copy
  int split_bits[$];
  int first_split[$];
  int combinations;
  bit [MAX_BITS-1:0] taken_early;

  // rows and columns are the sizes of a packed array's second and third dimensions, 0 if it has none
  function automatic void take(string name, int width, int rows, int columns, logic [MAX_BITS-1:0] early,
                               logic [MAX_BITS-1:0] late, logic [MAX_BITS-1:0] mixed);
    if (register_index == register_names.size()) begin
      register_names.push_back(name);
      register_offsets.push_back(cursor);
      register_widths.push_back(width);
      register_rows.push_back(rows);
      register_columns.push_back(columns);
    end
    for (int i = 0; i < width; i++) begin
      early_bits[cursor + i] = early[i];
      late_bits[cursor + i] = late[i];
      mixed_bits[cursor + i] = mixed[i];
    end
    cursor += width;
    register_index++;
  endfunction

  function automatic logic [MAX_BITS-1:0] slice(logic [MAX_BITS-1:0] bits, int width);
    return (bits >> cursor) & ((MAX_BITS'(1) << width) - 1);
  endfunction

// A register is loaded by force and release, which leaves the value until the next edge writes it.
`define UNIT_LOAD(copy, target, path) \
  load_value = slice(target, $bits(g_copy[copy].u_unit.path)); \
  if (load_value !== MAX_BITS'(g_copy[copy].u_unit.path)) begin \
    force g_copy[copy].u_unit.path = load_value; \
    release g_copy[copy].u_unit.path; \
  end

`define REGISTER(path) \
  begin \
    if (loading) begin \
      `UNIT_LOAD(EARLY, early_target, path) \
      `UNIT_LOAD(MIXED, mixed_target, path) \
      cursor += $bits(g_copy[EARLY].u_unit.path); \
    end else begin \
      take(`"path`", $bits(g_copy[EARLY].u_unit.path), int'($size(g_copy[EARLY].u_unit.path, 2)), \
           int'($size(g_copy[EARLY].u_unit.path, 3)), g_copy[EARLY].u_unit.path, g_copy[LATE].u_unit.path, \
           g_copy[MIXED].u_unit.path); \
    end \
  end

// An enum register takes no plain vector, so its value is reached by stepping from its first name.
`define UNIT_LOAD_ENUM(copy, target, path) \
  load_index = int'(slice(target, $bits(g_copy[copy].u_unit.path))); \
  if (MAX_BITS'(load_index) !== MAX_BITS'(g_copy[copy].u_unit.path)) begin \
    force g_copy[copy].u_unit.path = g_copy[copy].u_unit.path.first().next(load_index); \
    release g_copy[copy].u_unit.path; \
  end

`define ENUM_REGISTER(path) \
  begin \
    if (loading) begin \
      `UNIT_LOAD_ENUM(EARLY, early_target, path) \
      `UNIT_LOAD_ENUM(MIXED, mixed_target, path) \
      cursor += $bits(g_copy[EARLY].u_unit.path); \
    end else begin \
      take(`"path`", $bits(g_copy[EARLY].u_unit.path), int'($size(g_copy[EARLY].u_unit.path, 2)), \
           int'($size(g_copy[EARLY].u_unit.path, 3)), g_copy[EARLY].u_unit.path, g_copy[LATE].u_unit.path, \
           g_copy[MIXED].u_unit.path); \
    end \
  end

  task automatic sample_registers();
    loading = 0;
    cursor = 0;
    register_index = 0;
    visit_registers();
  endtask

  task automatic load_registers();
    loading = 1;
    cursor = 0;
    visit_registers();
    loading = 0;
  endtask

  function automatic string bit_name(int position);
    int index;
    int rows;
    int columns;
    for (int r = 0; r < register_names.size(); r++) begin
      if (position >= register_offsets[r] && position < register_offsets[r] + register_widths[r]) begin
        index = position - register_offsets[r];
        rows = register_rows[r];
        columns = register_columns[r];
        if (register_widths[r] == 1)
          return register_names[r];
        else if (rows > 0 && columns > 0)
          return $sformatf("%s[%0d][%0d][%0d]", register_names[r], index / (rows * columns), index / columns % rows,
                           index % columns);
        else if (rows > 0)
          return $sformatf("%s[%0d][%0d]", register_names[r], index / rows, index % rows);
        else
          return $sformatf("%s[%0d]", register_names[r], index);
      end
    end
    return "?";
  endfunction

  function automatic string bit_list(bit early_side);
    string text;
    text = "";
    for (int j = 0; j < split_bits.size(); j++)
      if (taken_early[j] == early_side)
        text = {text, text == "" ? "" : " ", bit_name(split_bits[j])};
    return text == "" ? "none" : text;
  endfunction

  function automatic string split_list(int positions[$]);
    string text;
    text = "";
    for (int j = 0; j < positions.size(); j++)
      text = {text, j == 0 ? "" : " ", bit_name(positions[j])};
    return text == "" ? "none" : text;
  endfunction

  // The early and mixed copies take the late copy's registers, so that every run starts from one state.
  task automatic align_copies();
    sample_registers();
    early_target = late_bits;
    mixed_target = late_bits;
    load_registers();
  endtask

  // Just before the edge the three copies must still agree.
  task automatic check_in_step(output string problem);
    sample_registers();
    problem = "";
    if (early_bits !== late_bits || mixed_bits !== late_bits)
      problem = "the copies differ before the event";
  endtask

  // Just after the edge: every bit that differs between the early and late copies sampled the
  // event inside its window, and the mixed copy takes it from the early copy where the
  // combination says so. The first run fixes the bits and the number of combinations.
  task automatic split_copies(input int run, output string problem);
    sample_registers();
    problem = "";
    split_bits.delete();
    for (int i = 0; i < cursor; i++)
      if (early_bits[i] !== late_bits[i])
        split_bits.push_back(i);

    if (run == 0) begin
      first_split = split_bits;
      combinations = split_bits.size() <= EXHAUSTIVE_LIMIT ? 1 << split_bits.size() : RANDOM_COMBINATIONS;
    end else if (split_bits != first_split) begin
      problem = $sformatf("other bits differ at the edge than in the first run (%s)", split_list(split_bits));
      return;
    end
    if (split_bits.size() == 0) begin
      problem = "no register sampled the event, so the edge is not where the case needs it";
      return;
    end

    early_target = early_bits;
    mixed_target = mixed_bits;
    taken_early = '0;
    for (int j = 0; j < split_bits.size(); j++) begin
      taken_early[j] = split_bits.size() <= EXHAUSTIVE_LIMIT ? run[j] : 1'($urandom_range(1));
      if (taken_early[j])
        mixed_target[split_bits[j]] = early_bits[split_bits[j]];
    end
    load_registers();

    sample_registers();
    if (mixed_bits !== mixed_target)
      problem = "a register of the mixed copy did not take the value loaded into it";
  endtask
