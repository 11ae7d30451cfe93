// Fill port: reads the verdict for a learned flow, then hands the entry to its bank.
module pfc_fill #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,
  input  logic                 mem_busy,
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [10:0]          fill_index,
  input  logic [31:0]          fill_sig,
  input  logic [6:0]           fill_src,
  input  logic [6:0]           fill_dst,
  output logic                 fmat_valid,
  output logic [6:0]           fmat_src,
  output logic [6:0]           fmat_dst,
  input  logic                 fmat_take,
  input  logic                 fmat_done,
  input  logic [3:0]           fmat_verdict,
  input  logic [7:0]           fmat_epoch,
  output logic [NUM_BANKS-1:0] bank_push,
  output logic [7:0]           bank_bucket,
  output logic [63:0]          bank_entry,
  input  logic [NUM_BANKS-1:0] bank_busy
);

  // INPUT REGISTER
  // A fill for a bank that does not exist is taken and dropped.
  logic        held_valid;
  logic [2:0]  held_bank;
  logic [7:0]  held_bucket;
  logic [31:0] held_sig;
  logic [6:0]  held_src;
  logic [6:0]  held_dst;
  logic        accept;
  logic        in_range;
  logic        move;
  logic        held_valid_next;

  assign accept = fill_valid && fill_ready;
  assign in_range = (fill_index[10:8] < 3'(NUM_BANKS));
  assign held_valid_next = (accept && in_range) || (held_valid && !move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      fill_ready <= init_done && !mem_busy && !held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_bank <= fill_index[10:8];
      held_bucket <= fill_index[7:0];
      held_sig <= fill_sig;
      held_src <= fill_src;
      held_dst <= fill_dst;
    end
  end

  // MATRIX READ AND PUSH
  logic                 waiting;
  logic                 pushing;
  logic [NUM_BANKS-1:0] entry_select;
  logic [31:0]          entry_sig;
  logic [62:0]          entry_body;
  logic                 push_done;

  assign move = held_valid && !fmat_valid && !waiting && !pushing;
  assign push_done = pushing && !(|(bank_busy & entry_select));
  assign entry_body = {1'b1, 4'd0, fmat_epoch, fmat_verdict, fmat_dst, fmat_src, entry_sig};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmat_valid <= 1'b0;
      waiting <= 1'b0;
      pushing <= 1'b0;
    end else begin
      if (move) begin
        fmat_valid <= 1'b1;
      end else if (fmat_take) begin
        fmat_valid <= 1'b0;
      end
      if (fmat_valid && fmat_take) begin
        waiting <= 1'b1;
      end else if (fmat_done) begin
        waiting <= 1'b0;
      end
      if (waiting && fmat_done) begin
        pushing <= 1'b1;
      end else if (push_done) begin
        pushing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      entry_select <= NUM_BANKS'(1) << held_bank;
      bank_bucket <= held_bucket;
      entry_sig <= held_sig;
      fmat_src <= held_src;
      fmat_dst <= held_dst;
    end
    if (waiting && fmat_done) begin
      bank_entry <= {^entry_body, entry_body};
    end
  end

  assign bank_push = push_done ? entry_select : '0;

endmodule
