// Stress bench of release 1.2's trace FIFO and its pointer-clear handshake
//
// The trace FIFO with the reset synchronizers that feed it in the block, under random clock periods, random traffic,
// random trace_ready and random pulses of mrst_n and trst_n: short and long, alone, overlapping and back to back.
// Each written word carries a sequence number. The bench fails if the port offers a word that was never written,
// offers a word twice or out of order, drops or changes an offered word before it is taken (other than by a tclk
// reset), shows an unknown value, or, once the resets have stopped, loses a word or stops moving. With +restart=1
// every gap between reset pulses lasts at least 40 periods of each clock with traffic and trace_ready at 20% or
// more, and the bench fails if no word written after a pulse's release has been taken by the end of its gap: the
// read side must restart after every reset.
//
// Plusargs: +seed=N, +resets=N (reset pulses), +quiet_ns=N (traffic after the last reset), +tclk_min_ps=N and
// +tclk_max_ps=N (range of the random tclk period, default 500 to 2500 ps), +restart=1.

`timescale 1ps / 1ps

module trace_fifo_stress_tb;

  int unsigned seed = 1;
  int unsigned random_state;
  int          reset_count = 200;
  int          quiet_ns = 4000;
  int          mclk_half;
  int          tclk_half;
  int          failures = 0;
  int          tclk_min_ps = 500;
  int          tclk_max_ps = 2500;
  bit          restart_check = 1'b0;

  logic        mclk = 1'b0;
  logic        tclk = 1'b0;
  logic        mrst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        main_reset;
  logic        trace_reset;
  logic        trace_down_held;
  logic        trace_down;
  logic        fifo_write = 1'b0;
  logic [63:0] fifo_word = '0;
  logic        fifo_full;
  logic        trace_valid;
  logic [63:0] trace_data;
  logic        trace_ready = 1'b0;

  // The block's reset synchronizers in front of the FIFO
  reset_synchronizer main_reset_sync (.clk(mclk), .reset_n_in(mrst_n), .reset_out(main_reset));
  reset_synchronizer trace_reset_sync (.clk(tclk), .reset_n_in(trst_n), .reset_out(trace_reset));
  reset_synchronizer trace_down_hold_sync (.clk(mclk), .reset_n_in(trst_n), .reset_out(trace_down_held));
  synchronizer #(.STAGES(2), .RESET_VALUE(1'b1)) trace_down_sync (
    .clk(mclk), .reset(1'b0), .data_in(trace_down_held), .data_out(trace_down));

  trace_fifo dut (
    .scan_en     (1'b0),
    .write_clock (mclk),
    .write_reset (main_reset),
    .trace_down  (trace_down),
    .fifo_write  (fifo_write),
    .fifo_word   (fifo_word),
    .fifo_full   (fifo_full),
    .read_clock  (tclk),
    .read_reset  (trace_reset),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready)
  );

  task automatic fail(string text);
    failures++;
    if (failures <= 20) $display("FAIL at %0t ps: %s", $time, text);
  endtask

  // Clocks of random, unrelated periods
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("quiet_ns=%d", quiet_ns));
    void'($value$plusargs("tclk_min_ps=%d", tclk_min_ps));
    void'($value$plusargs("tclk_max_ps=%d", tclk_max_ps));
    void'($value$plusargs("restart=%d", restart_check));
    random_state = seed;
    void'($urandom(random_state));
    mclk_half = 300 + $urandom_range(0, 500);
    tclk_half = $urandom_range(tclk_min_ps / 2, tclk_max_ps / 2);
    $display("seed %0d: mclk %0d ps, tclk %0d ps, %0d reset pulses%s", seed, 2 * mclk_half, 2 * tclk_half,
             reset_count, restart_check ? ", restart checked after each" : "");
  end

  always #(mclk_half) mclk = ~mclk;
  initial begin
    #(137);
    forever #(tclk_half) tclk = ~tclk;
  end

  // Writer: a new sequence number for each word that the FIFO takes
  longint unsigned next_sequence = 1;
  longint unsigned last_written = 0;
  int              write_percent = 70;
  time             quiet_start = 0;
  bit              quiet = 1'b0;
  longint unsigned first_quiet_word = 0;

  always @(posedge mclk) begin
    if (fifo_write === 1'b1 && fifo_full === 1'b0) begin
      last_written = fifo_word;
      if (quiet && first_quiet_word == 0) first_quiet_word = fifo_word;
      next_sequence++;
    end
    if ($isunknown(fifo_full) && !main_reset) fail("fifo_full is unknown out of reset");
  end

  always @(negedge mclk) begin
    fifo_write <= ($urandom_range(0, 99) < write_percent);
    fifo_word <= next_sequence;
  end

  // Reader
  int              ready_percent = 60;
  longint unsigned last_taken = 0;
  longint unsigned taken = 0;
  bit              offer_pending = 1'b0;
  logic [63:0]     offer_data;

  always @(posedge tclk) begin
    if (trace_reset !== 1'b0) begin
      offer_pending = 1'b0;
    end else begin
      if ($isunknown(trace_valid)) fail("trace_valid is unknown out of reset");
      if (trace_valid === 1'b1 && $isunknown(trace_data)) fail("trace_data is unknown while trace_valid is 1");
      if (offer_pending) begin
        if (trace_valid !== 1'b1) fail("trace_valid fell before the word was taken");
        else if (trace_data !== offer_data) fail($sformatf("trace_data changed from %0d to %0d before the transfer",
                                                           offer_data, trace_data));
      end
      if (trace_valid === 1'b1 && !offer_pending) begin
        offer_pending = 1'b1;
        offer_data = trace_data;
      end
      if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
        if (trace_data == 0 || trace_data > last_written) begin
          fail($sformatf("word %0d was never written (last written %0d)", trace_data, last_written));
        end else if (trace_data <= last_taken) begin
          fail($sformatf("word %0d taken after word %0d", trace_data, last_taken));
        end
        last_taken = trace_data;
        taken++;
        offer_pending = 1'b0;
      end
    end
  end

  always @(negedge tclk) trace_ready <= ($urandom_range(0, 99) < ready_percent);

  // Restart after each pulse: the last word written when the pulse was released, and whether a later one has been
  // taken since
  longint unsigned written_at_release = 0;
  bit              restarted = 1'b1;

  always @(posedge tclk) begin
    if (trace_reset === 1'b0 && trace_valid === 1'b1 && trace_ready === 1'b1 && trace_data > written_at_release) begin
      restarted = 1'b1;
    end
  end

  // Reset pulses: widths from a few ps to 40 ns, gaps from 0 to 300 ns, each of mrst_n, trst_n or both
  initial begin
    int kind;
    int width;
    int gap;
    int restart_gap;
    #(20000);
    mrst_n = 1'b1;
    #($urandom_range(0, 3000));
    trst_n = 1'b1;
    for (int pulse = 0; pulse < reset_count; pulse++) begin
      gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 5000) : $urandom_range(5000, 300000);
      if (restart_check) begin
        restart_gap = 80 * (mclk_half + tclk_half);
        if (gap < restart_gap) gap = restart_gap;
        write_percent = $urandom_range(20, 100);
        ready_percent = $urandom_range(20, 100);
      end
      #(gap);
      if (restart_check && !restarted) begin
        fail($sformatf("no word written after the reset released %0d ps ago was taken (last written %0d, taken %0d)",
                       gap, last_written, last_taken));
      end
      write_percent = $urandom_range(10, 100);
      ready_percent = $urandom_range(0, 100);
      kind = $urandom_range(0, 2);
      width = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 2000) : $urandom_range(2000, 40000);
      if (kind != 1) mrst_n = 1'b0;
      if (kind != 0) begin
        #($urandom_range(0, 3000));
        trst_n = 1'b0;
      end
      #(width);
      mrst_n = 1'b1;
      #($urandom_range(0, 3000));
      trst_n = 1'b1;
      if (restart_check) begin
        write_percent = $urandom_range(20, 100);
        ready_percent = $urandom_range(20, 100);
      end
      written_at_release = last_written;
      restarted = 1'b0;
    end
    // Quiet: no more resets, steady traffic, then drain
    write_percent = 70;
    ready_percent = 70;
    #(200000);
    quiet = 1'b1;
    quiet_start = $time;
    #(longint'(quiet_ns) * 1000);
    write_percent = 0;
    ready_percent = 100;
    #(400000 + 160 * tclk_half);
    if (first_quiet_word == 0) fail("no word was written after the resets stopped");
    else if (last_taken != last_written) fail($sformatf("the FIFO did not drain: last written %0d, last taken %0d",
                                                        last_written, last_taken));
    if (trace_valid !== 1'b0) fail("trace_valid is still 1 after the drain");
    if (fifo_full !== 1'b0) fail("fifo_full is still 1 after the drain");
    if (failures == 0) $display("FIFO-STRESS PASS seed %0d: %0d words written, %0d taken", seed,
                                next_sequence - 1, taken);
    else $display("FIFO-STRESS FAIL seed %0d: %0d failures", seed, failures);
    $finish;
  end

  // Words written while no reset could touch them are never lost: the words from the first quiet one on are taken
  // one after another
  longint unsigned expected_quiet = 0;

  always @(posedge tclk) begin
    if (quiet && first_quiet_word != 0 && trace_reset === 1'b0 && trace_valid === 1'b1 && trace_ready === 1'b1
        && trace_data >= first_quiet_word) begin
      if (expected_quiet == 0) expected_quiet = first_quiet_word;
      if (trace_data != expected_quiet) begin
        fail($sformatf("word %0d lost after the resets stopped (taken %0d)", expected_quiet, trace_data));
      end
      expected_quiet = trace_data + 1;
    end
  end

endmodule
