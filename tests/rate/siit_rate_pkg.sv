// Output cycles per output beat of lane 0 on back-to-back datagrams.
package siit_rate_pkg;
  import siit_model_pkg::*;
  import siit_tb_pkg::*;

  // The start and end of a measured run cost two or three cycles over 240 datagrams.
  localparam real RATE_BOUND     = 1.01;   // cycles per output beat
  localparam int  RATE_COUNT     = 240;
  localparam int  WARM_UP_COUNT  = 8;
  localparam int  RECOVERY_COUNT = 600;
  localparam int  WINDOW_BEATS   = 100;
  localparam int  DISTURBED      = 100;    // datagram of the disturbance in a recovery run
  localparam int  STALL_CYCLES   = 3;

  // First-beat codes of a pattern's datagrams
  localparam int PLAIN   = 0;
  localparam int TTL_ONE = 1;
  localparam int IHL_SIX = 2;
  localparam int ICMP    = 3;

  class siit_rate_bench extends siit_bench;
    bit [31:0] src_key;
    bit [31:0] dst_key;
    bit [31:0] small_mtu_key;
    int        judged = 0;
    int        misses = 0;

    // Output transfers of lane 0 while watching
    longint beat_times[$];
    int     exception_beat = -1;
    bit     watching = 1'b0;

    // OUTPUT MONITOR
    task automatic watch_start();
      beat_times.delete();
      exception_beat = -1;
      watching = 1'b1;
      fork
        while (watching) begin
          @(posedge vif.core_clk);
          if (watching && vif.out_tvalid[0] === 1'b1 && vif.out_tready[0] === 1'b1) begin
            if (exception_beat < 0 && vif.out_exc_valid[0] === 1'b1)
              exception_beat = beat_times.size();
            beat_times.push_back(cycle);
          end
        end
      join_none
    endtask

    // The monitor leaves its loop on the next edge, before another run can start it again.
    task automatic watch_stop();
      watching = 1'b0;
      @(posedge vif.core_clk);
    endtask

    // JUDGEMENT
    function automatic void judge(string label, int beats, longint cycles, bit bounded = 1'b1);
      real per_beat = beats == 0 ? 0.0 : real'(cycles) / beats;
      $display("RATE %s: %0d output beats in %0d cycles: %0.3f cycles per output beat%s", label, beats,
               cycles, per_beat, bounded ? "" : " (up to the disturbance, not judged)");
      if (!bounded)
        return;
      judged++;
      if (beats == 0) begin
        misses++;
        $display("RATE FAIL %s: no output beat", label);
      end else if (per_beat > RATE_BOUND) begin
        misses++;
        $display("RATE FAIL %s: %0.3f cycles per output beat, over %0.2f", label, per_beat, RATE_BOUND);
      end
    endfunction

    // TRAFFIC
    function automatic datagram pattern_datagram(int total, bit df, bit mf, int code, bit [31:0] src,
                                                 bit [31:0] dst);
      datagram dgram = build(total, 8'd6, src, dst, df, mf);
      case (code)
        TTL_ONE: dgram.data[8] = 8'd1;
        IHL_SIX: dgram.data[0] = 8'h46;
        ICMP:    dgram.data[9] = 8'd1;
        default: ;
      endcase
      set_header_checksum(dgram);
      return dgram;
    endfunction

    // Both keys come back from the lane's cache once the warm-up has drained.
    task automatic warm_up(bit [31:0] src, bit [31:0] dst);
      for (int n = 0; n < WARM_UP_COUNT; n++)
        send(0, build(40, 8'd6, src, dst, 1'b1));
      wait_idle();
    endtask

    // ONE PATTERN
    // The pattern repeats over RATE_COUNT datagrams, and its cycles run from the first output
    // beat to the last.
    task automatic measure_pattern(string label, int totals[$], bit dfs[$], bit mfs[$], int codes[$],
                                   bit [31:0] src, bit [31:0] dst);
      int beats;
      warm_up(src, dst);
      watch_start();
      for (int n = 0; n < RATE_COUNT; n++) begin
        int step = n % totals.size();
        send(0, pattern_datagram(totals[step], dfs[step], mfs[step], codes[step], src, dst));
      end
      wait_idle();
      watch_stop();
      beats = beat_times.size();
      judge(label, beats, beats == 0 ? 0 : beat_times[beats - 1] - beat_times[0] + 1);
    endtask

    // RECOVERY
    // Windows of WINDOW_BEATS output beats, each charged with the cycles since the last beat of
    // the window before, so that a gap at a window's start counts in that window. The bound holds
    // from the window after the one of the disturbed beat on.
    task automatic measure_recovery(string label, bit stall);
      int     beats;
      int     disturbed;
      longint start_cycle;
      warm_up(src_key, dst_key);
      watch_start();
      for (int n = 0; n < RECOVERY_COUNT; n++)
        send(0, pattern_datagram(40, 1'b1, 1'b0, (!stall && n == DISTURBED) ? TTL_ONE : PLAIN, src_key,
                                 dst_key));

      // Ready low for STALL_CYCLES edges before the output beat of datagram DISTURBED
      if (stall) begin
        start_cycle = cycle;
        while (beat_times.size() < DISTURBED && cycle - start_cycle < 20000)
          @(posedge vif.core_clk);
        disturbed = beat_times.size();
        lanes[0].ready_percent = 0;
        wait_cycles(STALL_CYCLES);
        lanes[0].ready_percent = 100;
      end
      wait_idle();
      watch_stop();
      if (!stall)
        disturbed = exception_beat;

      beats = beat_times.size();
      if (beats == 0 || disturbed < 0) begin
        judge($sformatf("%s, disturbance not seen", label), 0, 0);
        return;
      end
      $display("%s: disturbance at output beat %0d", label, disturbed);
      for (int first = 0; first < beats; first += WINDOW_BEATS) begin
        int     last = first + WINDOW_BEATS < beats ? first + WINDOW_BEATS - 1 : beats - 1;
        longint cycles = beat_times[last] - (first == 0 ? beat_times[0] - 1 : beat_times[first - 1]);
        judge($sformatf("%s, beats %0d-%0d", label, first, last), last - first + 1, cycles,
              first / WINDOW_BEATS > disturbed / WINDOW_BEATS);
      end
    endtask

    // PATTERNS
    task automatic rate_patterns();
      int sizes[$] = '{20, 36, 37, 40, 44, 45, 50, 64, 65, 84, 85, 100, 128, 148, 149, 200};
      int cuts;

      src_key = key_in_bank(0);
      dst_key = key_in_bank(1);
      small_mtu_key = key_in_bank(2);
      table_add(src_key, random_addr6(), 16'd1500);
      table_add(dst_key, random_addr6(), 16'd1500);
      table_add(small_mtu_key, random_addr6(), 16'd120);

      // Single sizes
      foreach (sizes[i]) begin
        measure_pattern($sformatf("TL %0d DF", sizes[i]), '{sizes[i]}, '{1'b1}, '{1'b0}, '{PLAIN}, src_key,
                        dst_key);
        measure_pattern($sformatf("TL %0d MF", sizes[i]), '{sizes[i]}, '{1'b0}, '{1'b1}, '{PLAIN}, src_key,
                        dst_key);
      end

      // Mixes
      measure_pattern("40/100 DF", '{40, 100}, '{1, 1}, '{0, 0}, '{PLAIN, PLAIN}, src_key, dst_key);
      measure_pattern("40/40/100 DF", '{40, 40, 100}, '{1, 1, 1}, '{0, 0, 0}, '{PLAIN, PLAIN, PLAIN}, src_key,
                      dst_key);
      measure_pattern("40/64 DF", '{40, 64}, '{1, 1}, '{0, 0}, '{PLAIN, PLAIN}, src_key, dst_key);
      measure_pattern("40/50 DF", '{40, 50}, '{1, 1}, '{0, 0}, '{PLAIN, PLAIN}, src_key, dst_key);
      measure_pattern("40/40/64 DF", '{40, 40, 64}, '{1, 1, 1}, '{0, 0, 0}, '{PLAIN, PLAIN, PLAIN}, src_key,
                      dst_key);
      measure_pattern("40/200 DF", '{40, 200}, '{1, 1}, '{0, 0}, '{PLAIN, PLAIN}, src_key, dst_key);
      measure_pattern("100/40/40 DF", '{100, 40, 40}, '{1, 1, 1}, '{0, 0, 0}, '{PLAIN, PLAIN, PLAIN}, src_key,
                      dst_key);
      measure_pattern("44 MF/40 DF", '{44, 40}, '{0, 1}, '{1, 0}, '{PLAIN, PLAIN}, src_key, dst_key);

      // First-beat codes, sent untranslated
      measure_pattern("40 TTL 1/40", '{40, 40}, '{1, 1}, '{0, 0}, '{TTL_ONE, PLAIN}, src_key, dst_key);
      measure_pattern("40 IHL 6/40", '{40, 40}, '{1, 1}, '{0, 0}, '{IHL_SIX, PLAIN}, src_key, dst_key);
      measure_pattern("64 ICMP", '{64}, '{1}, '{0}, '{ICMP}, src_key, dst_key);

      // Destination at a table MTU of 120
      // B0 raises a hit's path MTU below 1,280 to 1,280, so only the 1,400-byte datagrams are cut;
      // the count of cut datagrams is shown.
      cuts = model_cut[0] + model_cut_open[0];
      measure_pattern("200 MTU 120", '{200}, '{0}, '{0}, '{PLAIN}, src_key, small_mtu_key);
      measure_pattern("40/200 MTU 120", '{40, 200}, '{0, 0}, '{0, 0}, '{PLAIN, PLAIN}, src_key, small_mtu_key);
      measure_pattern("40/40/200 MTU 120", '{40, 40, 200}, '{0, 0, 0}, '{0, 0, 0}, '{PLAIN, PLAIN, PLAIN},
                      src_key, small_mtu_key);
      measure_pattern("40/110 MTU 120", '{40, 110}, '{0, 0}, '{0, 0}, '{PLAIN, PLAIN}, src_key, small_mtu_key);
      measure_pattern("110 MTU 120", '{110}, '{0}, '{0}, '{PLAIN}, src_key, small_mtu_key);
      measure_pattern("1400 MTU 120", '{1400}, '{0}, '{0}, '{PLAIN}, src_key, small_mtu_key);
      measure_pattern("40/1400 MTU 120", '{40, 1400}, '{0, 0}, '{0, 0}, '{PLAIN, PLAIN}, src_key, small_mtu_key);
      $display("MTU 120 patterns: %0d of %0d datagrams cut", model_cut[0] + model_cut_open[0] - cuts,
               7 * RATE_COUNT);

      // Recovery
      measure_recovery("recovery from out_tready low", 1'b1);
      measure_recovery("recovery from TTL 1", 1'b0);
    endtask

    // RUN
    task automatic run_rate();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = new();
      clear_model();
      test_name = "rate";
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("revision=%s", revision));
      void'($urandom(seed));
      if (revision == "B0")
        b0 = 1'b1;
      else if (revision != "A0")
        fail($sformatf("unknown revision %s", revision));
      watchdog_cycles = 400000;
      running = 1'b1;
      $display("test %s, seed %0d, revision %s, core_clk period %0.4f ns, bound %0.2f cycles per output beat",
               test_name, seed, revision, period_ns, RATE_BOUND);
      initial_reset();
      rate_patterns();
      wait_idle();
      $display("%0d cycles, %0d figures judged, %0d over the bound, %0d bench errors", cycle, judged, misses,
               errors);
      if (errors == 0 && misses == 0 && judged != 0)
        $display("RATE PASS");
      else
        $display("RATE FAIL");
      $finish;
    endtask

  endclass

endpackage
