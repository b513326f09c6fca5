// Register writes across a short mclk reset, on the block's RTL
//
// Interface specification, Resets, mrst_n: while the register port sees mclk in reset it never acknowledges; an
// acknowledge that it gives at an earlier dclk edge answers an access that mclk performed before the reset; a
// request pending across the reset is performed once, after the reset ends. Register port: the block performs
// each access once.
//
// Each trial writes a register (CONTROL with 0x3, or FILTER[0].BASE_LOW with a value of its own), pulses mrst_n
// low for 1 to 14, 20, 30 or 50 ns with its fall at one of 80 times 0.5 ns apart, from one dclk cycle before the
// edge that takes the write to the edge at which the write is acknowledged without a reset, reads the register
// back once the port is idle, and checks:
//   - no acknowledge at a dclk edge at which the port sees mclk in reset;
//   - at most one write of the trial's value performed before the reset, and one after mclk leaves reset;
//   - an acknowledge at an edge before the port first sees mclk in reset answers a write performed before the
//     reset: one write before, none after, and the register reads its reset value, 0;
//   - an acknowledge at a later edge answers a write performed once after the reset, before the acknowledge, and
//     the register reads the value back.
// The writes performed are counted at the mclk edges at which the register bridge's access_write is 1 while mclk
// is out of reset. Prints BRIDGE-RESET PASS or BRIDGE-RESET FAIL.

`timescale 1ps/100fs

module bridge_reset_tb;

  localparam int  STEPS = 80;              // fall times, 0.5 ns apart over four dclk cycles
  localparam int  LENGTHS = 17;            // pulse lengths: 1 to 14, 20, 30 and 50 ns
  localparam time DCLK_PERIOD = 10000;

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

  // Clocks at the block's periods, as in the reset edges bench
  always #471.5 mclk = ~mclk;
  initial begin
    #113;
    forever #625 tclk = ~tclk;
  end
  initial begin
    #2707;
    forever #(DCLK_PERIOD / 2) dclk = ~dclk;
  end

  // The writes of the trial's value that mclk performs, before the reset and after mclk leaves it
  logic [15:0] watch_address = '0;
  logic [31:0] watch_data = '0;
  bit          watching = 1'b0;
  bit          reset_seen = 1'b0;   // mrst_n has fallen in this trial
  int          writes_before = 0;
  int          writes_after = 0;
  realtime     last_write_time = 0;

  always @(posedge mclk) begin
    if (watching && dut.register_bridge.access_write === 1'b1 && dut.main_reset !== 1'b1 &&
        dut.register_bridge.access_address === watch_address &&
        dut.register_bridge.access_write_data === watch_data) begin
      if (reset_seen) writes_after = writes_after + 1;
      else writes_before = writes_before + 1;
      last_write_time = $realtime;
    end
  end

  // The dclk edge at which the port acknowledges (complete is 1 before the edge), whether the port sees mclk in
  // reset at that edge, and whether it has seen mclk in reset at that edge or an earlier one of the trial. Both
  // are read at the edge, before the edge's updates.
  realtime ack_time = 0;
  bit      ack_in_reset = 1'b0;
  bit      port_saw_reset = 1'b0;
  bit      ack_after_reset_seen = 1'b0;

  always @(posedge dclk) begin
    if (watching) begin
      if (dut.register_bridge.main_reset_seen === 1'b1) port_saw_reset = 1'b1;
      if (dut.register_bridge.complete === 1'b1 && ack_time == 0) begin
        ack_time = $realtime;
        ack_in_reset = dut.register_bridge.main_reset_seen === 1'b1;
        ack_after_reset_seen = port_saw_reset;
      end
    end
  end

  integer errors = 0;
  integer trials = 0;
  integer answered_before = 0;
  integer performed_after = 0;

  // Wait for reg_ack to reach a level, or fail the run
  task automatic wait_ack(input bit level, input string what);
    int edges;
    edges = 0;
    while (reg_ack !== level) begin
      @(posedge dclk);
      #1;
      edges = edges + 1;
      if (edges > 200) begin
        $display("BRIDGE-RESET FAIL: no %s within 200 dclk cycles at %0.3f ns (trial %0d)", what, $realtime / 1000.0, trials);
        $display("  request_level %b acknowledge %b acknowledge_seen %b main_reset_seen %b request_seen %b acknowledge_level %b access_valid %b result_valid %b",
                 dut.register_bridge.request_level, dut.register_bridge.acknowledge, dut.register_bridge.acknowledge_seen,
                 dut.register_bridge.main_reset_seen, dut.register_bridge.request_seen,
                 dut.register_bridge.acknowledge_level, dut.register_bridge.access_valid, dut.register_bridge.result_valid);
        $finish;
      end
    end
  endtask

  // One full access, raised 1 ns after a dclk edge, so that the next edge takes it. Returns the edge that takes
  // it in taken.
  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data,
                       output realtime taken);
    @(posedge dclk);
    #1000;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge dclk);
    taken = $realtime;
  endtask

  task automatic finish_access();
    wait_ack(1'b1, "acknowledge");
    @(posedge dclk);
    #1000;
    reg_req = 1'b0;
    wait_ack(1'b0, "fall of reg_ack");
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    realtime taken;
    raise(1'b0, address, '0, taken);
    wait_ack(1'b1, "read acknowledge");
    data = reg_rdata;
    @(posedge dclk);
    #1000;
    reg_req = 1'b0;
    wait_ack(1'b0, "fall of the read acknowledge");
  endtask

  task automatic settle();
    repeat (10) @(posedge dclk);
  endtask

  realtime     taken;
  realtime     reference;
  realtime     fall;
  logic [15:0] address;
  logic [31:0] data;
  logic [31:0] value;

  initial begin
    #20000;
    drst_n = 1'b1;
    trst_n = 1'b1;
    mrst_n = 1'b1;
    settle();

    // The acknowledge edge of a write without a reset, counted from the edge that takes it
    watching = 1'b1;
    raise(1'b1, 16'h0100, 32'h0000_0001, taken);
    wait_ack(1'b1, "acknowledge of the reference write");
    reference = ack_time - taken;
    watching = 1'b0;
    finish_access();
    settle();
    $display("bridge_reset: reference write acknowledged %0.1f ns after the edge that took it", reference / 1000.0);

    for (int index = 1; index <= LENGTHS; index++) begin
      int length;
      length = index <= 14 ? index : index == 15 ? 20 : index == 16 ? 30 : 50;
      for (int step = 0; step < STEPS; step++) begin
        trials = trials + 1;
        if (trials % 2 == 0) begin
          address = 16'h0001;
          data    = 32'h0000_0003;
        end else begin
          address = 16'h0100;
          data    = 32'h5a00_0000 | trials;
        end
        watch_address   = address;
        watch_data      = data;
        writes_before   = 0;
        writes_after    = 0;
        reset_seen      = 1'b0;
        ack_time        = 0;
        port_saw_reset  = 1'b0;
        watching        = 1'b1;
        // mrst_n falls from one dclk cycle before the edge that takes the write to the edge of the acknowledge
        // without a reset
        @(posedge dclk);
        fall = $realtime + DCLK_PERIOD + 250 + step * 500;
        fork
          raise(1'b1, address, data, taken);
          begin
            #(fall - $realtime);
            mrst_n = 1'b0;
            reset_seen = 1'b1;
            #(length * 1000);
            mrst_n = 1'b1;
          end
        join

        finish_access();
        settle();
        watching = 1'b0;
        read(address, value);
        settle();

        if (ack_in_reset) begin
          errors = errors + 1;
          $display("BRIDGE-RESET FAIL: trial %0d (fall %0.1f ns before the reference edge, %0d ns): acknowledged at %0.3f ns while the port saw mclk in reset",
                   trials, (taken + reference - fall) / 1000.0, length, ack_time / 1000.0);
        end
        if (writes_before > 1 || writes_after > 1) begin
          errors = errors + 1;
          $display("BRIDGE-RESET FAIL: trial %0d (fall %0.1f ns before the reference edge, %0d ns): %0d writes before the reset and %0d after it",
                   trials, (taken + reference - fall) / 1000.0, length, writes_before, writes_after);
        end
        if (ack_after_reset_seen) begin
          performed_after = performed_after + 1;
          if (writes_after != 1 || last_write_time > ack_time || value !== data) begin
            errors = errors + 1;
            $display("BRIDGE-RESET FAIL: trial %0d (fall %0.1f ns before the reference edge, %0d ns): acknowledged at %0.3f ns after the port saw the reset, %0d writes after the reset, the last at %0.3f ns, read back 0x%08h for 0x%08h",
                     trials, (taken + reference - fall) / 1000.0, length, ack_time / 1000.0, writes_after, last_write_time / 1000.0, value, data);
          end
        end else begin
          answered_before = answered_before + 1;
          if (writes_before != 1 || writes_after != 0 || value !== 32'h0) begin
            errors = errors + 1;
            $display("BRIDGE-RESET FAIL: trial %0d (fall %0.1f ns before the reference edge, %0d ns): acknowledged at %0.3f ns before the port saw the reset, %0d writes before the reset and %0d after it, read back 0x%08h for 0",
                     trials, (taken + reference - fall) / 1000.0, length, ack_time / 1000.0, writes_before, writes_after, value);
          end
        end
      end
    end

    $display("bridge_reset: %0d trials, %0d acknowledged before the port saw the reset, %0d after it",
             trials, answered_before, performed_after);
    if (errors == 0) $display("BRIDGE-RESET PASS: %0d trials", trials);
    else $display("BRIDGE-RESET FAIL: %0d errors in %0d trials", errors, trials);
    $finish;
  end

endmodule
