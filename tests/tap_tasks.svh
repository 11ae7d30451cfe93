  // TAP DRIVER
  // tms and tdi change on the falling edge of tck, so the controller samples them half a period later.
  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR, back to Run-Test/Idle. The clk edge count at Update-IR is kept.
  longint tap_update_cycle = 0;

  task automatic tap_load(input logic [3:0] instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_update_cycle = cycle;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-DR, least significant bit first, back to Run-Test/Idle.
  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask
