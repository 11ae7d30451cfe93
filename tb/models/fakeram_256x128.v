module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   // FAULT SELECTION
   import pfc_tb_pkg::check_mbist_write;  // Icarus takes no package-scoped void call
   import pfc_tb_pkg::check_idle_enable;

   string own_path;
   wire [255:0] write_data = wd_in;  // zero-extended for the write-background check
   int    seen_generation = -1;
   bit    own_fault [pfc_tb_pkg::MAX_FAULTS];

   initial own_path = $sformatf("%m");

   function automatic bit applies(int slot, int address);
      return own_fault[slot] && (pfc_tb_pkg::fault_address[slot] < 0 || pfc_tb_pkg::fault_address[slot] == address);
   endfunction

   // Shorted bits are applied to the stored word, stuck bits to every word read.
   function automatic [BITS-1:0] stored_word(input [BITS-1:0] data, int address);
      reg [BITS-1:0] word;
      int position;
      word = data;
      for (int slot = 0; slot < pfc_tb_pkg::MAX_FAULTS; slot++) begin
         position = pfc_tb_pkg::fault_bit[slot];
         if (applies(slot, address) && pfc_tb_pkg::fault_kind[slot] == pfc_tb_pkg::FAULT_SHORT && position + 1 < BITS) begin
            word[position] = data[position] & data[position + 1];
            word[position + 1] = data[position] & data[position + 1];
         end
      end
      return word;
   endfunction

   function automatic [BITS-1:0] read_word(input [BITS-1:0] data, int address);
      reg [BITS-1:0] word;
      int position;
      word = data;
      for (int slot = 0; slot < pfc_tb_pkg::MAX_FAULTS; slot++) begin
         position = pfc_tb_pkg::fault_bit[slot];
         if (applies(slot, address) && position < BITS) begin
            if (pfc_tb_pkg::fault_kind[slot] == pfc_tb_pkg::FAULT_STUCK_0)
               word[position] = 1'b0;
            if (pfc_tb_pkg::fault_kind[slot] == pfc_tb_pkg::FAULT_STUCK_1)
               word[position] = 1'b1;
         end
      end
      return word;
   endfunction

   // ACCESS
   // A write replaces the word and a read returns the word held before the edge, as the macro does.
   integer j;

   always @(posedge clk)
   begin
      check_idle_enable(ce_in, own_path, $realtime);
      if (seen_generation != pfc_tb_pkg::fault_generation)
      begin
         for (int slot = 0; slot < pfc_tb_pkg::MAX_FAULTS; slot++)
            own_fault[slot] = pfc_tb_pkg::fault_kind[slot] != pfc_tb_pkg::FAULT_NONE &&
                              pfc_tb_pkg::path_contains(own_path, pfc_tb_pkg::fault_path[slot]);
         seen_generation = pfc_tb_pkg::fault_generation;
      end
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= 'x;
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128", we_in, addr_in);
         end
         else if (we_in)
         begin
            mem[addr_in] <= stored_word(wd_in, addr_in);
            check_mbist_write(BITS, write_data, own_path, $realtime);
         end
         rd_out <= read_word(mem[addr_in], addr_in);
      end
      else
      begin
         rd_out <= 'x;
      end
   end

endmodule
