// Request queue of one bank, taking up to four lane FIFO heads per cycle through the request crossbar.
module siit_map_bank_queue #(
  parameter int TAG_W = 6,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            lane_request,
  input  logic [3:0][31:0]      lane_key,
  input  logic [3:0][TAG_W-1:0] lane_tag,
  input  logic [3:0][7:0]       lane_index,
  output logic [3:0]            lane_accept,

  output logic                  head_valid,
  output logic [31:0]           head_key,
  output logic [TAG_W-1:0]      head_tag,
  output logic [1:0]            head_lane,
  output logic [7:0]            head_index,
  input  logic                  head_pop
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

  localparam int ENTRY_W = 32 + TAG_W + 2 + 8;

  // LOCAL RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // The queue shifts towards slot 0, which is the head, and occupied[i] says that at least i
  // entries are held.
  logic [DEPTH-1:0][ENTRY_W-1:0] slot;
  logic [DEPTH:1]                occupied;
  logic [1:0]                    priority_lane;
  logic [3:0][3:0]               ahead;           // ahead[n][m]: lane m ranks before lane n

  // ROOM
  // room[k]: k requests fit. It leaves out this cycle's pop so that it comes straight from the
  // occupancy thermometer. A queue that pops every cycle then settles one entry short of full
  // and still takes one request per cycle.
  logic [4:1] room;

  always_comb begin
    for (int k = 1; k <= 4; k++)
      room[k] = !occupied[DEPTH - k + 1];
  end

  // RANK AMONG THIS CYCLE'S REQUESTS
  // Lanes are ranked from the priority lane upwards, and the first ranks that fit are taken.
  logic [3:0][3:0] rank_is;
  logic [4:1]      requests_at_least;
  logic [5:0]      accepts_at_least;
  logic [4:0]      accept_count;     // one-hot

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++)
        rank_is[n][k] = $countones(lane_request & ahead[n]) == k;
      lane_accept[n] = lane_request[n] && (room[4] || (rank_is[n][0] && room[1])
                                                   || (!rank_is[n][2] && !rank_is[n][3] && room[2])
                                                   || (!rank_is[n][3] && room[3]));
    end
  end

  always_comb begin
    for (int j = 1; j <= 4; j++)
      requests_at_least[j] = $countones(lane_request) >= j;
    accepts_at_least = {1'b0, requests_at_least & room, 1'b1};
    for (int j = 0; j <= 4; j++)
      accept_count[j] = accepts_at_least[j] && !accepts_at_least[j + 1];
  end

  // SLOT WRITE
  // After the pop the queue holds "base" entries, and the request of rank k goes to slot
  // base + k. Slots below base shift down on a pop instead.
  logic [DEPTH+2:0]              occupied_ext;
  logic [DEPTH-1:0]              base_is;         // one-hot entry count after the pop
  logic [DEPTH-1:0][3:0]         slot_lane;
  logic [3:0][ENTRY_W-1:0]       lane_entry;

  assign occupied_ext = {2'b00, occupied, 1'b1};

  always_comb begin
    for (int j = 0; j < DEPTH; j++)
      base_is[j] = head_pop ? occupied_ext[j + 1] && !occupied_ext[j + 2]
                            : occupied_ext[j] && !occupied_ext[j + 1];
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_entry
    assign lane_entry[n] = {lane_key[n], lane_tag[n], 2'(n), lane_index[n]};
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int n = 0; n < 4; n++) begin
        slot_lane[s][n] = 1'b0;
        for (int k = 0; k < 4; k++)
          if (s >= k)
            slot_lane[s][n] |= rank_is[n][k] && base_is[s - k] && room[k + 1];
        slot_lane[s][n] &= lane_request[n];
      end
    end
  end

  // A slot shifts only below base and is written only from base up, so the two selects never
  // meet and the data needs no priority between them.
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic               slot_shift;
    logic               slot_clk;
    logic [ENTRY_W-1:0] slot_next;
    logic [ENTRY_W-1:0] entry;

    if (s < DEPTH - 1) begin : g_shift
      assign slot_shift = head_pop && occupied[s + 2];
    end else begin : g_last
      assign slot_shift = 1'b0;
    end

    always_comb begin
      slot_next = '0;
      if (s < DEPTH - 1)
        slot_next = slot[(s + 1) % DEPTH] & {ENTRY_W{slot_shift}};
      for (int n = 0; n < 4; n++)
        slot_next |= lane_entry[n] & {ENTRY_W{slot_lane[s][n]}};
    end

    siit_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_shift || |slot_lane[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      entry <= slot_next;

    assign slot[s] = entry;
  end

  // HEAD
  assign {head_key, head_tag, head_lane, head_index} = slot[0];
  assign head_valid = occupied[1];

  // OCCUPANCY AND PRIORITY
  logic [DEPTH:1]  occupied_base;
  logic [DEPTH:1]  occupied_next;
  logic            refused;
  logic [1:0]      priority_next;
  logic [3:0][3:0] ahead_next;

  // With the pop taken first, a shift by the accept count gives the next thermometer.
  assign occupied_base = head_pop ? {1'b0, occupied[DEPTH:2]} : occupied;

  always_comb begin
    occupied_next = occupied_base;
    for (int k = 1; k <= 4; k++)
      if (accept_count[k])
        occupied_next = (occupied_base << k) | DEPTH'((1 << k) - 1);
  end

  // The priority moves on by one lane whenever a lane is refused, so no lane waits long.
  assign refused       = |(requests_at_least & ~room);
  assign priority_next = priority_lane + 2'(refused);

  always_comb begin
    for (int n = 0; n < 4; n++)
      for (int m = 0; m < 4; m++)
        ahead_next[n][m] = m != n && (2'(m) - priority_next) < (2'(n) - priority_next);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied      <= '0;
      priority_lane <= 2'd0;
      ahead         <= {4'b0111, 4'b0011, 4'b0001, 4'b0000};
    end else begin
      occupied      <= occupied_next;
      priority_lane <= priority_next;
      ahead         <= ahead_next;
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    $countones(occupied) + $countones(lane_accept) - int'(head_pop) <= DEPTH);
  a_pop_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    head_pop |-> head_valid);
  a_accept_count: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    accept_count[$countones(lane_accept)]);
  a_slot_one_lane: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    $countones(slot_lane) == $countones(lane_accept));
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot_check
    a_shift_or_write: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
      !(g_slot[s].slot_shift && |slot_lane[s]));
  end

endmodule
