// Reset edges of release 1.2, measured on the block's RTL
//
// Pulses trst_n and mrst_n at random times, never on a clock edge, and counts the rising edges of each clock from
// the reset's fall or rise to the edge at which the block's internal signals change. Each count is compared with
// the figure of the interface specification, section Resets, for release 1.2 with synchronizers that resolve on
// time (a zero-delay simulation cannot resolve one late):
//   trst_n: mclk sees it (trace_down) from the 2nd mclk edge after it falls to the 4th after it rises; cycle R
//           begins at that 4th edge; tclk acknowledges the clear request at the 3rd tclk edge after trst_n rises,
//           its first edge out of reset, and the request falls at the later of the 5th mclk edge after trst_n
//           rises and the 3rd mclk edge after that tclk edge; mclk sees the FIFO full from the cycle in which it
//           sees the reset until the 3rd mclk edge after the 3rd tclk edge after the request falls.
//   mrst_n: mclk leaves reset at the 2nd mclk edge after it rises; dclk sees it from the 2nd dclk edge after it
//           falls to the 4th after it rises; tclk sees the clear request from the 2nd tclk edge after the 1st mclk
//           edge after it falls; the request falls at the 3rd mclk edge after mrst_n rises; mclk sees the FIFO
//           full until the 3rd mclk edge after the 3rd tclk edge after that edge.
// Prints each figure of the first trial, and RESET-EDGES PASS or RESET-EDGES FAIL.

`timescale 1ps/100fs

module reset_edges_tb;

  localparam int TRIALS = 40;

  logic         mclk = 1'b0;
  logic         tclk = 1'b0;
  logic         dclk = 1'b0;
  logic         mrst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         drst_n = 1'b0;
  logic [575:0] ring_in = '0;
  logic [575:0] ring_out;
  logic         tap_req_valid = 1'b0;
  logic [63:0]  tap_req_data = '0;
  logic         tap_rsp_valid = 1'b0;
  logic [23:0]  tap_rsp_data = '0;
  logic         tap_dir_valid = 1'b0;
  logic [31:0]  tap_dir_data = '0;
  logic         trace_valid;
  logic [63:0]  trace_data;
  logic         trace_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ste dut (.*);

  // Clocks at the block's periods, with phases that keep edges of different clocks apart
  always #471.5 mclk = ~mclk;
  initial begin
    #113;
    forever #625 tclk = ~tclk;
  end
  initial begin
    #2707;
    forever #5000 dclk = ~dclk;
  end

  // Each clock's rising edges, and the signals of its domain sampled just after each edge. Icarus has no
  // reference arguments, so the functions below pick their array by number.
  localparam int EDGES = 200000;
  localparam int MCLK = 0, TCLK = 1, DCLK = 2;
  localparam int MAIN_RESET = 0, TRACE_DOWN = 1, RELEASE = 2, FULL = 3, REQUEST = 4, REQUEST_SEEN = 5,
                 DEBUG_RESET = 6;
  realtime mclk_time [EDGES];
  realtime tclk_time [EDGES];
  realtime dclk_time [EDGES];
  bit      mclk_reset [EDGES];
  bit      mclk_down [EDGES];
  bit      mclk_release [EDGES];
  bit      mclk_full [EDGES];
  bit      mclk_request [EDGES];
  bit      tclk_request_seen [EDGES];
  bit      dclk_main_reset [EDGES];
  int      mclk_count = 0;
  int      tclk_count = 0;
  int      dclk_count = 0;

  always @(posedge mclk) begin
    mclk_time[mclk_count] = $realtime;
    #1;
    mclk_reset[mclk_count]   = dut.main_reset === 1'b1;
    mclk_down[mclk_count]    = dut.trace_down === 1'b1;
    mclk_release[mclk_count] = dut.trace_pipeline.packer.release_cycle === 1'b1;
    mclk_full[mclk_count]    = dut.trace_fifo.fifo_full === 1'b1;
    mclk_request[mclk_count] = dut.trace_fifo.clear_request === 1'b1;
    mclk_count = mclk_count + 1;
  end

  always @(posedge tclk) begin
    tclk_time[tclk_count] = $realtime;
    #1;
    tclk_request_seen[tclk_count] = dut.trace_fifo.clear_request_seen === 1'b1;
    tclk_count = tclk_count + 1;
  end

  always @(posedge dclk) begin
    dclk_time[dclk_count] = $realtime;
    #1;
    dclk_main_reset[dclk_count] = dut.main_reset_in_debug === 1'b1;
    dclk_count = dclk_count + 1;
  end

  integer errors = 0;
  integer trial;

  function automatic realtime edge_time(input int clock, input int i);
    case (clock)
      MCLK:    return mclk_time[i];
      TCLK:    return tclk_time[i];
      default: return dclk_time[i];
    endcase
  endfunction

  function automatic int edge_count(input int clock);
    case (clock)
      MCLK:    return mclk_count;
      TCLK:    return tclk_count;
      default: return dclk_count;
    endcase
  endfunction

  function automatic bit sample(input int signal, input int i);
    case (signal)
      MAIN_RESET:   return mclk_reset[i];
      TRACE_DOWN:   return mclk_down[i];
      RELEASE:      return mclk_release[i];
      FULL:         return mclk_full[i];
      REQUEST:      return mclk_request[i];
      REQUEST_SEEN: return tclk_request_seen[i];
      default:      return dclk_main_reset[i];
    endcase
  endfunction

  function automatic int signal_clock(input int signal);
    case (signal)
      REQUEST_SEEN: return TCLK;
      DEBUG_RESET:  return DCLK;
      default:      return MCLK;
    endcase
  endfunction

  // Index of the first edge of a clock after time t
  function automatic int first_after(input int clock, input realtime t);
    for (int i = 0; i < edge_count(clock); i++) begin
      if (edge_time(clock, i) > t) return i;
    end
    return -1;
  endfunction

  // Index of the first edge from index start on at which a signal's sample is v
  function automatic int first_value(input int signal, input int start, input bit v);
    if (start < 0) return -1;
    for (int i = start; i < edge_count(signal_clock(signal)); i++) begin
      if (sample(signal, i) == v) return i;
    end
    return -1;
  endfunction

  // Compare a measured edge index with the expected one; the figure is printed as an edge count from the edge
  // that the count starts after
  task automatic expect_edge(input string what, input int measured, input int expected, input int base);
    if (measured < 0 || expected < 0 || measured != expected) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("reset-edges: trial %0d: %s at edge %0d, expected %0d", trial, what, measured - base + 1,
                 expected - base + 1);
      end
    end else if (trial == 0) begin
      $display("reset-edges: %s at edge %0d", what, measured - base + 1);
    end
  endtask

  // Check that a signal's samples hold v from index first to index last
  task automatic expect_held(input string what, input int signal, input int first, input int last, input bit v);
    for (int i = first; i <= last; i++) begin
      if (sample(signal, i) != v) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("reset-edges: trial %0d: %s is %0b at edge %0d of %0d..%0d", trial, what, sample(signal, i), i,
                   first, last);
        end
        return;
      end
    end
  endtask

  realtime fall_time;
  realtime rise_time;
  int      fall_edge;
  int      rise_edge;
  int      seen_edge;
  int      fifth_edge;
  int      tclk_edge;
  int      full_end;
  int      measured;
  int      request_edge;
  int      first_mclk;
  int      d_fall;
  int      d_rise;
  int      t_first;

  // A random wait in ps that ends half a ps off the clocks' grid, so that no reset edge meets a clock edge
  task automatic random_wait(input int low_ns, input int high_ns);
    int unsigned ps;
    ps = $urandom_range(high_ns * 1000, low_ns * 1000);
    #(ps + 0.5);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", trial)) trial = 1;
    void'($urandom(trial));

    // Power-on reset, then every domain out of reset
    #50000.5;
    mrst_n = 1'b1;
    trst_n = 1'b1;
    drst_n = 1'b1;
    #60000;

    for (trial = 0; trial < TRIALS; trial++) begin
      // Trace port reset
      random_wait(5, 20);
      fall_time = $realtime;
      trst_n = 1'b0;
      random_wait(8, 40);
      rise_time = $realtime;
      trst_n = 1'b1;
      #200000;

      fall_edge = first_after(MCLK, fall_time);
      rise_edge = first_after(MCLK, rise_time);
      seen_edge = first_value(TRACE_DOWN, fall_edge, 1'b1);
      expect_edge("trst_n falls: mclk sees it", seen_edge, fall_edge + 1, fall_edge);
      measured = first_value(TRACE_DOWN, rise_edge, 1'b0);
      expect_edge("trst_n rises: mclk stops seeing it", measured, rise_edge + 3, rise_edge);
      measured = first_value(RELEASE, rise_edge, 1'b1);
      expect_edge("trst_n rises: cycle R begins", measured, rise_edge + 3, rise_edge);
      fifth_edge = rise_edge + 4;
      tclk_edge = first_after(TCLK, rise_time) + 2;
      request_edge = first_after(MCLK, edge_time(TCLK, tclk_edge)) + 2;
      if (request_edge < fifth_edge) request_edge = fifth_edge;
      measured = first_value(REQUEST, rise_edge, 1'b0);
      expect_edge("trst_n rises: the clear request falls", measured, request_edge, rise_edge);
      tclk_edge = first_after(TCLK, edge_time(MCLK, request_edge)) + 2;
      full_end = first_after(MCLK, edge_time(TCLK, tclk_edge)) + 2;
      measured = first_value(FULL, seen_edge, 1'b0);
      expect_edge("trst_n rises: mclk sees the FIFO full until", measured, full_end, rise_edge);
      expect_held("fifo_full after trst_n", FULL, seen_edge, full_end - 1, 1'b1);

      // Mesh clock reset, long enough for a few cycles of every clock
      random_wait(5, 20);
      fall_time = $realtime;
      mrst_n = 1'b0;
      random_wait(40, 80);
      rise_time = $realtime;
      mrst_n = 1'b1;
      #200000;

      fall_edge = first_after(MCLK, fall_time);
      rise_edge = first_after(MCLK, rise_time);
      measured = first_value(MAIN_RESET, rise_edge, 1'b0);
      expect_edge("mrst_n rises: mclk leaves reset", measured, rise_edge + 1, rise_edge);
      d_fall = first_after(DCLK, fall_time);
      d_rise = first_after(DCLK, rise_time);
      measured = first_value(DEBUG_RESET, d_fall, 1'b1);
      expect_edge("mrst_n falls: dclk sees it", measured, d_fall + 1, d_fall);
      measured = first_value(DEBUG_RESET, d_rise, 1'b0);
      expect_edge("mrst_n rises: dclk stops seeing it", measured, d_rise + 3, d_rise);
      t_first = first_after(TCLK, fall_time);
      measured = first_value(REQUEST_SEEN, t_first, 1'b1);
      expect_edge("mrst_n falls: tclk sees the clear request (counted from mrst_n's fall)", measured,
                  first_after(TCLK, edge_time(MCLK, fall_edge)) + 1, t_first);
      request_edge = first_value(REQUEST, rise_edge, 1'b0);
      expect_edge("mrst_n rises: the clear request falls", request_edge, rise_edge + 2, rise_edge);
      tclk_edge = first_after(TCLK, edge_time(MCLK, request_edge)) + 2;
      full_end = first_after(MCLK, edge_time(TCLK, tclk_edge)) + 2;
      measured = first_value(FULL, rise_edge, 1'b0);
      expect_edge("mrst_n rises: mclk sees the FIFO full until", measured, full_end, rise_edge);
      expect_held("fifo_full after mrst_n", FULL, fall_edge, full_end - 1, 1'b1);
    end

    if (errors == 0) begin
      $display("RESET-EDGES PASS: %0d trials of trst_n and mrst_n", TRIALS);
    end else begin
      $display("RESET-EDGES FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
