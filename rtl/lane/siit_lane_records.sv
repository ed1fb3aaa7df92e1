// Datagram records: header store, descriptor presentation and end records, in acceptance order.
module siit_lane_records (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // first beat from the header check
  input  logic           first_valid,
  input  logic [2:0]     first_code,
  output logic [5:0]     first_record,
  output logic [6:0]     record_free,   // registered

  input  logic [15:0]    default_mtu,

  // oldest response register
  input  logic           oldest_complete,
  input  logic [5:0]     oldest_record,
  input  logic [127:0]   oldest_src6,
  input  logic [127:0]   oldest_dst6,
  input  logic [15:0]    oldest_mtu,
  input  logic           oldest_gt20,
  input  logic           oldest_gt28,
  output logic           oldest_release,

  // end of each datagram from ingress
  input  logic           end_push,
  input  logic [7:0]     end_push_ptr,
  input  logic [6:0]     end_push_bytes,
  input  logic           end_push_keep_fault,
  input  logic           end_push_len_fault,

  // to the egress
  output logic           desc_valid,
  input  logic           desc_ready,
  output logic [3:0]     desc_exc_code,
  output logic [127:0]   desc_src6,
  output logic [127:0]   desc_dst6,
  output logic [15:0]    desc_mtu,
  output logic           desc_gt20,
  output logic           desc_gt28,
  output logic           end_valid,
  input  logic           end_ready,
  output logic [7:0]     end_last_ptr,
  output logic [6:0]     end_last_bytes,
  output logic           end_keep_fault,
  output logic           end_len_fault
);

  // Assertions wait until reset has been held for eight cycles, because a run from a random
  // start state shifts random levels out of the reset synchronizers first
  bit [2:0] reset_cycles = 3'd0;
  bit       reset_applied = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_applied <= 1'b1;

  localparam int RECORDS = 64;

  logic [6:0]  alloc_ptr;
  logic [6:0]  desc_ptr;
  logic [6:0]  end_write_ptr;
  logic [6:0]  end_read_ptr;
  logic [6:0]  desc_used;
  logic [6:0]  end_used;
  logic [6:0]  record_used;

  logic [2:0]  record_code [RECORDS];
  logic [15:0] record_mtu [RECORDS];
  logic [RECORDS-1:0] record_gt20;
  logic [RECORDS-1:0] record_gt28;
  logic [RECORDS-1:0] record_ready;       // descriptor can be presented without the slots
  logic [RECORDS-1:0] record_ended;
  logic [7:0]  record_last_ptr [RECORDS];
  logic [6:0]  record_last_bytes [RECORDS];
  logic [RECORDS-1:0] record_keep_fault;
  logic [RECORDS-1:0] record_len_fault;

  // A record is free once its descriptor and its end record are both taken. The
  // registered count may show one record too few, never one too many.
  logic [6:0] alloc_next;
  logic [6:0] free_now;

  assign alloc_next   = alloc_ptr + {6'd0, first_valid};
  assign desc_used    = alloc_ptr - desc_ptr;
  assign end_used     = alloc_ptr - end_read_ptr;
  assign record_used  = (desc_used > end_used) ? desc_used : end_used;
  assign free_now     = 7'(RECORDS) - record_used;
  assign first_record = alloc_ptr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_free <= 7'(RECORDS);
    else
      record_free <= first_valid ? free_now - 7'd1 : free_now;
  end

  // DESCRIPTOR
  // The next datagram is presented from its record when it has a first-beat code
  // or was stored, and otherwise straight from the oldest response register.
  logic [5:0]   desc_index;
  logic [2:0]   head_code;
  logic         head_ready;
  logic         head_exception;
  logic         head_in_slot;
  logic         ram_hold;               // header store output holds the next record
  logic         ram_read;
  logic         store;
  logic         desc_pop;
  logic [255:0] ram_rdata;

  assign desc_index     = desc_ptr[5:0];
  assign head_code      = record_code[desc_index];
  assign head_ready     = record_ready[desc_index];
  assign head_exception = head_code != 3'd0;
  assign head_in_slot   = oldest_complete & (oldest_record == desc_index);

  assign desc_valid = head_ready ? (head_exception | ram_hold) : head_in_slot;
  assign desc_pop   = desc_valid & desc_ready;
  assign ram_read   = head_ready & !head_exception & !ram_hold;
  assign store      = oldest_complete & (oldest_record != desc_index) & !ram_read;

  assign oldest_release = store | (desc_pop & !head_ready);

  assign desc_exc_code = {1'b0, head_code};
  assign desc_src6     = head_ready ? ram_rdata[255:128] : oldest_src6;
  assign desc_dst6     = head_ready ? ram_rdata[127:0] : oldest_dst6;
  assign desc_mtu      = !head_ready ? oldest_mtu : head_exception ? default_mtu : record_mtu[desc_index];
  assign desc_gt20     = head_ready ? !head_exception & record_gt20[desc_index] : oldest_gt20;
  assign desc_gt28     = head_ready ? !head_exception & record_gt28[desc_index] : oldest_gt28;

  siit_header_ram u_header_ram (
    .clk   (clk),
    .ce    (ram_read | store),
    .we    (store),
    .addr  (store ? oldest_record : desc_index),
    .wdata ({oldest_src6, oldest_dst6}),
    .rdata (ram_rdata)
  );

  // The code reaches the records a cycle late, because it settles at the end of
  // the header check cycle and fans out to every record.
  logic       code_valid;
  logic [5:0] code_index;
  logic [2:0] code_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      code_index <= alloc_ptr[5:0];
      code_value <= first_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr    <= 7'd0;
      desc_ptr     <= 7'd0;
      ram_hold     <= 1'b0;
      record_ready <= '0;
    end else begin
      alloc_ptr <= alloc_next;
      if (code_valid)
        record_ready[code_index] <= code_value != 3'd0;
      if (store)
        record_ready[oldest_record] <= 1'b1;
      if (desc_pop) begin
        desc_ptr <= desc_ptr + 7'd1;
        record_ready[desc_index] <= 1'b0;
      end
      if (desc_pop)
        ram_hold <= 1'b0;
      else if (ram_read)
        ram_hold <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid)
      record_code[code_index] <= code_value;
  end

  // END RECORDS
  logic [5:0] end_index;

  assign end_index      = end_read_ptr[5:0];
  assign end_valid      = record_ended[end_index];
  assign end_last_ptr   = record_last_ptr[end_index];
  assign end_last_bytes = record_last_bytes[end_index];
  assign end_keep_fault = record_keep_fault[end_index];
  assign end_len_fault  = record_len_fault[end_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write_ptr <= 7'd0;
      end_read_ptr  <= 7'd0;
      record_ended  <= '0;
    end else begin
      if (end_push) begin
        end_write_ptr <= end_write_ptr + 7'd1;
        record_ended[end_write_ptr[5:0]] <= 1'b1;
      end
      if (end_valid & end_ready) begin
        end_read_ptr <= end_read_ptr + 7'd1;
        record_ended[end_index] <= 1'b0;
      end
    end
  end

  // RECORD STORAGE
  // The path MTU and its comparisons are written a cycle after the header store,
  // because they settle late and fan out to every record. A stored record is read
  // two cycles after its write at the earliest.
  logic        stored;
  logic [5:0]  stored_record;
  logic [15:0] stored_mtu;
  logic        stored_gt20;
  logic        stored_gt28;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stored <= 1'b0;
    else
      stored <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stored_record <= oldest_record;
      stored_mtu    <= oldest_mtu;
      stored_gt20   <= oldest_gt20;
      stored_gt28   <= oldest_gt28;
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic       mtu_clk;
    logic       end_clk;
    logic [15:0] mtu_q;
    logic        gt20_q;
    logic        gt28_q;
    logic [7:0]  last_ptr_q;
    logic [6:0]  last_bytes_q;
    logic        keep_fault_q;
    logic        len_fault_q;

    siit_clock_gate u_mtu_gate (
      .clk         (clk),
      .enable      (stored & (stored_record == 6'(r))),
      .test_enable (scan_en),
      .gated_clk   (mtu_clk)
    );

    siit_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_push & (end_write_ptr[5:0] == 6'(r))),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge mtu_clk) begin
      mtu_q  <= stored_mtu;
      gt20_q <= stored_gt20;
      gt28_q <= stored_gt28;
    end

    always_ff @(posedge end_clk) begin
      last_ptr_q   <= end_push_ptr;
      last_bytes_q <= end_push_bytes;
      keep_fault_q <= end_push_keep_fault;
      len_fault_q  <= end_push_len_fault;
    end

    assign record_mtu[r]        = mtu_q;
    assign record_gt20[r]       = gt20_q;
    assign record_gt28[r]       = gt28_q;
    assign record_last_ptr[r]   = last_ptr_q;
    assign record_last_bytes[r] = last_bytes_q;
    assign record_keep_fault[r] = keep_fault_q;
    assign record_len_fault[r]  = len_fault_q;
  end

  // ASSERTIONS
  record_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    first_valid |-> record_used < 7'(RECORDS));

  end_after_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    end_push |-> end_write_ptr != alloc_ptr);

  store_from_waiting_datagram: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    store |-> desc_ptr != alloc_ptr);

endmodule
