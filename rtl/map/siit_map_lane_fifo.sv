// Request FIFO of one lane at the map's edge, with the input register, the hash and the credit return.
module siit_map_lane_fifo #(
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lkq_valid,
  input  logic [31:0]      lkq_key,
  input  logic [TAG_W-1:0] lkq_tag,
  output logic             lkq_credit,

  output logic [3:0]       head_request,  // head valid, one bit per target bank
  output logic [31:0]      head_key,
  output logic [TAG_W-1:0] head_tag,
  output logic [7:0]       head_index,
  input  logic             head_pop
);

  // Assertions wait until reset has been held for eight cycles, because a run from a random
  // start state shifts random levels out of the reset synchronizers first
  bit [2:0] reset_cycles = 3'd0;
  bit       reset_applied = 1'b0;

  always @(posedge clk)
    if (reset_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_applied <= 1'b1;

  localparam int STORE_DEPTH = 7;
  localparam int ENTRY_W     = 32 + TAG_W + 10;

  // LOCAL RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // INPUT REGISTER
  logic             in_valid;
  logic [31:0]      in_key;
  logic [TAG_W-1:0] in_tag;

  always_ff @(posedge clk) begin
    if (!reset_n)
      in_valid <= 1'b0;
    else
      in_valid <= lkq_valid;
  end

  always_ff @(posedge clk) begin
    in_key <= lkq_key;
    in_tag <= lkq_tag;
  end

  // HASH
  logic [9:0]         in_row;
  logic [ENTRY_W-1:0] in_entry;

  assign in_row   = in_key[9:0] ^ in_key[19:10] ^ in_key[29:20] ^ {8'b0, in_key[31:30]};
  assign in_entry = {in_key, in_tag, in_row};

  // STORE BEHIND THE HEAD
  // The head register takes the eighth request, so seven entries cover the lane's credits.
  logic [ENTRY_W-1:0]     store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] store_write_ptr;
  logic [STORE_DEPTH-1:0] store_read_ptr;
  logic [2:0]             store_count;
  logic                   store_filled;
  logic [ENTRY_W-1:0]     store_out;

  assign store_filled = store_count != 3'd0;

  // A request in the input register always finds the write pointer's entry free, so the entry
  // is written without waiting for the pop.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    siit_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & store_write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= in_entry;

    assign store[i] = entry;
  end

  always_comb begin
    store_out = '0;
    for (int i = 0; i < STORE_DEPTH; i++)
      store_out |= store[i] & {ENTRY_W{store_read_ptr[i]}};
  end

  // HEAD REGISTER
  logic               head_valid;
  logic               head_free;
  logic               head_load;
  logic [ENTRY_W-1:0] head_next;
  logic [ENTRY_W-3:0] head_entry;
  logic               head_clk;

  assign head_valid = |head_request;
  assign head_free  = !head_valid || head_pop;
  assign head_load  = head_free && (store_filled || in_valid);
  assign head_next  = store_filled ? store_out : in_entry;

  siit_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_entry <= head_next[ENTRY_W-1:2];

  always_ff @(posedge clk) begin
    if (!reset_n)
      head_request <= '0;
    else if (head_free)
      head_request <= head_load ? 4'b0001 << head_next[1:0] : 4'b0000;
  end

  assign {head_key, head_tag, head_index} = head_entry;

  // POINTERS
  // A request that arrives while the head is held always goes into the store, even when the
  // head pops in that cycle and takes it straight from the input register. The store then
  // gives up that entry at once, which keeps the late pop off the write pointer.
  logic                   store_push;
  logic                   store_give;
  logic [STORE_DEPTH-1:0] write_ptr_step;
  logic [STORE_DEPTH-1:0] read_ptr_step;

  assign store_push     = in_valid && head_valid;
  assign store_give     = store_filled || store_push;
  assign write_ptr_step = {store_write_ptr[STORE_DEPTH-2:0], store_write_ptr[STORE_DEPTH-1]};
  assign read_ptr_step  = {store_read_ptr[STORE_DEPTH-2:0], store_read_ptr[STORE_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_write_ptr <= STORE_DEPTH'(1);
      store_read_ptr  <= STORE_DEPTH'(1);
      store_count     <= 3'd0;
    end else begin
      if (store_push)
        store_write_ptr <= write_ptr_step;
      if (head_pop && store_give)
        store_read_ptr <= read_ptr_step;
      store_count <= store_count + 3'(store_push) - 3'(head_pop && store_give);
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n)
      lkq_credit <= 1'b0;
    else
      lkq_credit <= head_pop;
  end

  // ASSERTIONS
  // The lane never holds more than eight requests here, head register included.
  a_no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    in_valid |-> 4'(store_count) + 4'(head_valid) < 4'd8);
  a_pop_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    head_pop |-> head_valid);

endmodule
