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

endpackage
