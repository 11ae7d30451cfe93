// Reorder buffer and result register of one lookup port.
module pfc_reorder #(
  parameter int NUM_BANKS = 4,
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      alloc,
  input  logic [7:0]                alloc_tag,
  input  logic [31:0]               alloc_sig,
  input  logic [10:0]               alloc_index,
  output logic [4:0]                alloc_slot,
  output logic                      full,
  input  logic [NUM_BANKS-1:0]      bres_valid,
  input  logic [NUM_BANKS-1:0]      bres_port,
  input  logic [NUM_BANKS-1:0][4:0] bres_slot,
  input  logic [NUM_BANKS-1:0]      bres_hit,
  input  logic [NUM_BANKS-1:0][3:0] bres_verdict,
  input  logic                      sres_valid,
  input  logic                      sres_port,
  input  logic [4:0]                sres_slot,
  input  logic [3:0]                sres_verdict,
  output logic                      res_valid,
  output logic [7:0]                res_tag,
  output logic                      res_hit,
  output logic                      res_stale,
  output logic [3:0]                res_verdict,
  output logic [10:0]               res_index,
  output logic [31:0]               res_sig
);

  localparam int SLOTS = 32;
  localparam int PAYLOAD_BITS = 51;                   // tag, sig, index
  localparam int OUTCOME_BITS = 6;                    // hit, stale, verdict

  // POINTERS

  // The head is one-hot because it selects 57 result bits from 32 slots and
  // clears the done flag that it reads. The tail stays binary for q_slot.
  logic [SLOTS-1:0] head_select;
  logic [5:0]       count;
  logic             retire;
  logic [5:0]       count_next;

  assign count_next = count + 6'(alloc) - 6'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      head_select <= SLOTS'(1);
      count <= '0;
      full <= 1'b0;
    end else begin
      alloc_slot <= alloc_slot + 5'(alloc);
      if (retire) begin
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      count <= count_next;
      full <= (count_next == 6'(SLOTS));
    end
  end

  // SLOTS

  logic [SLOTS-1:0]        done;
  logic [PAYLOAD_BITS-1:0] slot_payload [SLOTS];
  logic [OUTCOME_BITS-1:0] slot_outcome [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic                    payload_clk;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [OUTCOME_BITS-1:0] outcome;
    logic                    written;
    logic [OUTCOME_BITS-1:0] outcome_next;

    // Payload from dispatch
    pfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc & (alloc_slot == 5'(i))),
      .test_enable (test_enable),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= {alloc_tag, alloc_sig, alloc_index};
    end

    // Outcome from a bank or the rule matrix
    logic [NUM_BANKS-1:0]                   bank_match;
    logic [NUM_BANKS-1:0][OUTCOME_BITS-1:0] bank_term;
    logic                                   stale_match;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : source
      assign bank_match[b] = bres_valid[b] & (bres_port[b] == 1'(PORT)) & (bres_slot[b] == 5'(i));
      assign bank_term[b] = {OUTCOME_BITS{bank_match[b]}} & {bres_hit[b], 1'b0, bres_verdict[b]};
    end

    assign stale_match = sres_valid & (sres_port == 1'(PORT)) & (sres_slot == 5'(i));
    assign written = stale_match | (|bank_match);

    // A slot gets exactly one result, so the sources are merged with an OR
    always_comb begin
      outcome_next = {OUTCOME_BITS{stale_match}} & {1'b1, 1'b1, sres_verdict};
      for (int b = 0; b < NUM_BANKS; b++) begin
        outcome_next = outcome_next | bank_term[b];
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        outcome <= outcome_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[i] <= 1'b0;
      end else if (written) begin
        done[i] <= 1'b1;
      end else if (retire && head_select[i]) begin
        done[i] <= 1'b0;
      end
    end

    assign slot_payload[i] = payload;
    assign slot_outcome[i] = outcome;
  end

  // RESULT REGISTER

  logic [PAYLOAD_BITS-1:0] head_payload;
  logic [OUTCOME_BITS-1:0] head_outcome;
  logic                    result_clk;

  always_comb begin
    head_payload = '0;
    head_outcome = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_payload = head_payload | ({PAYLOAD_BITS{head_select[i]}} & slot_payload[i]);
      head_outcome = head_outcome | ({OUTCOME_BITS{head_select[i]}} & slot_outcome[i]);
    end
  end

  assign retire = |(done & head_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= retire;
    end
  end

  // The gate also opens during reset so that the synchronous clear reaches the outputs
  pfc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (retire | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      {res_tag, res_sig, res_index} <= '0;
      {res_hit, res_stale, res_verdict} <= '0;
    end else begin
      {res_tag, res_sig, res_index} <= head_payload;
      {res_hit, res_stale, res_verdict} <= head_outcome;
    end
  end

endmodule
