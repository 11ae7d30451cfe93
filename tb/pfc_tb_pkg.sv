package pfc_tb_pkg;

  // FAULT HOOKS
  // The SRAM models read these at every clock edge and pick up a change when fault_generation moves.
  localparam int MAX_FAULTS = 2;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_SHORT    // bit and bit + 1 store the AND of their write data
  } fault_kind_e;

  fault_kind_e fault_kind [MAX_FAULTS];
  string       fault_path [MAX_FAULTS];   // part of the macro instance path, such as "bank[1].u_bank.u_mem_lo."
  int          fault_bit [MAX_FAULTS];
  int          fault_address [MAX_FAULTS]; // -1 for every word
  int          fault_generation = 0;

  function automatic bit path_contains(string path, string part);
    int length;
    length = part.len();
    if (length == 0)
      return 0;
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == part)
        return 1;
    end
    return 0;
  endfunction

  function automatic void clear_faults();
    for (int i = 0; i < MAX_FAULTS; i++) begin
      fault_kind[i] = FAULT_NONE;
      fault_path[i] = "";
      fault_bit[i] = 0;
      fault_address[i] = -1;
    end
    fault_generation++;
  endfunction

  function automatic void plant_fault(int slot, fault_kind_e kind, string path, int bit_index, int address);
    fault_kind[slot] = kind;
    fault_path[slot] = path;
    fault_bit[slot] = bit_index;
    fault_address[slot] = address;
    fault_generation++;
  endfunction

  // MBIST WRITE CHECK
  // While background_check is set the SRAM models hold every write to the background rule: the word is one
  // of the nine backgrounds or its inverse, and every macro of one width writes the same word at one edge.
  bit           background_check = 0;
  int           background_writes = 0;
  int           background_violations = 0;
  string        background_first = "";
  realtime      background_time [2] = '{-1.0, -1.0};
  logic [255:0] background_word [2];
  logic [255:0] backgrounds [9];
  bit           backgrounds_made = 0;

  function automatic void make_backgrounds();
    for (int pattern = 0; pattern < 9; pattern++) begin
      for (int i = 0; i < 256; i++)
        backgrounds[pattern][i] = pattern == 0 ? 1'b0 : i[pattern - 1];
    end
    backgrounds_made = 1;
  endfunction

  function automatic void check_mbist_write(int width, logic [255:0] word, string path, realtime now);
    logic [255:0] mask;
    int           group;
    bit           found;
    if (!background_check)
      return;
    if (!backgrounds_made)
      make_backgrounds();
    background_writes++;
    mask = width >= 256 ? '1 : {128'd0, {128{1'b1}}};
    word = word & mask;
    found = 0;
    for (int pattern = 0; pattern < 9; pattern++) begin
      if (word == (backgrounds[pattern] & mask) || word == (~backgrounds[pattern] & mask))
        found = 1;
    end
    group = width >= 256 ? 1 : 0;
    if (!found) begin
      background_violations++;
      if (background_first == "")
        background_first = $sformatf("%s wrote %h, which is no background", path, word);
    end
    if (background_time[group] != now) begin
      background_time[group] = now;
      background_word[group] = word;
    end else if (word != background_word[group]) begin
      background_violations++;
      if (background_first == "")
        background_first = $sformatf("%s wrote %h while another macro of its width wrote %h", path, word,
                                     background_word[group]);
    end
  endfunction

  // IDLE ENABLE CHECK
  // While idle_check is set the SRAM models count every clock edge at which their enable is not low.
  bit    idle_check = 0;
  int    idle_enables = 0;
  string idle_first = "";

  function automatic void check_idle_enable(logic enable, string path, realtime now);
    if (!idle_check || enable === 1'b0)
      return;
    idle_enables++;
    if (idle_first == "")
      idle_first = $sformatf("%s enable %b at %0.3f ns", path, enable, now);
  endfunction

endpackage
