// Trace word packer

module packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // S2 packet candidates, registered here for S3; convert selects the miss form
  input  logic         load_possible,
  input  logic         load_packet,
  input  logic         load_convert,
  input  logic [103:0] load_packet_after_previous,
  input  logic [6:0]   load_length_after_previous,
  input  logic [103:0] load_packet_after_reference,
  input  logic [6:0]   load_length_after_reference,
  input  logic [103:0] load_miss_after_previous,
  input  logic [6:0]   load_miss_length_after_previous,
  input  logic [103:0] load_miss_after_reference,
  input  logic [6:0]   load_miss_length_after_reference,

  // S3 event
  input  logic [31:0]  event_time,

  // drops before S3, and whether a drop of the S3 packet cancels the event at S2
  input  logic [1:0]   queue_drop_count,
  input  logic         drop_cancels,

  // trace FIFO write side
  output logic         fifo_write,
  output logic [63:0]  fifo_word,
  input  logic         fifo_full,
  input  logic         trace_down,

  // S3 outcome
  output logic         packet_admitted,
  output logic         packet_dropped,
  output logic         previous_admitted,
  output logic         restart_clear,
  output logic         stale_update,
  output logic         stale_pack,
  output logic [31:0]  reference_time
);

  localparam logic [7:0]  ACCUMULATOR_BITS = 8'd189;
  localparam logic [7:0]  WORD_BITS        = 8'd63;
  localparam logic [7:0]  COUNT_BITS       = 8'd20;
  localparam logic [2:0]  KIND_COUNT       = 3'd4;

  // Highest fill at which a packet of a given length still fits, without and with this cycle's word
  typedef struct packed {
    logic [7:0] packet_without_word;
    logic [7:0] packet_with_word;
    logic [7:0] both_without_word;
    logic [7:0] both_with_word;
  } limits_t;

  typedef struct packed {
    logic packet_without_word;
    logic packet_with_word;
    logic both_without_word;
    logic both_with_word;
  } fits_t;

  function automatic limits_t fill_limits(input logic [6:0] packet_length);
    limits_t result;

    result.packet_without_word = ACCUMULATOR_BITS - {1'b0, packet_length};
    result.packet_with_word    = ACCUMULATOR_BITS + WORD_BITS - {1'b0, packet_length};
    result.both_without_word   = ACCUMULATOR_BITS - COUNT_BITS - {1'b0, packet_length};
    result.both_with_word      = ACCUMULATOR_BITS + WORD_BITS - COUNT_BITS - {1'b0, packet_length};
    return result;
  endfunction

  logic          packet_clock;
  logic          accumulator_clock;
  logic          reference_clock;

  logic          has_packet;
  logic [103:1]  packet_after_previous;
  logic [6:0]    length_after_previous;
  logic [103:1]  packet_after_reference;
  logic [6:0]    length_after_reference;
  limits_t       limits_after_previous;
  limits_t       limits_after_reference;
  logic [103:0]  packet;
  logic [7:0]    length;

  logic [188:0]  accumulator;
  logic [7:0]    fill;
  logic [7:0]    fill_next;
  logic          word_ready;
  logic [15:0]   drop_count;
  logic [3:0]    idle_cycles;
  logic          restart_flag;
  logic          trace_down_seen;
  logic [1:0]    settle;

  logic          release_cycle;
  logic          blocked;
  logic          count_fits_without;
  logic          count_fits_with;
  fits_t         fits_after_previous;
  fits_t         fits_after_reference;
  fits_t         fits;
  logic          count_fits;
  logic          packet_fits;
  logic          both_fit;
  logic          pending;
  logic          admit_count;
  logic          admit_pad;
  logic          admit_any;
  logic [19:0]   count_packet;
  logic [251:0]  count_placed;
  logic [251:0]  packet_placed;
  logic [251:0]  appended;
  logic [251:0]  merged;
  logic [7:0]    grown;
  logic [2:0]    drops_kept;
  logic [2:0]    drops_dropped;
  logic [16:0]   sum_kept;
  logic [16:0]   sum_dropped;
  logic [15:0]   drop_count_next;

  // Register the S3 packet candidates
  clock_gate packet_gate (
    .clk         (clk),
    .enable      (load_possible),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    if (load_convert) begin
      packet_after_previous  <= load_miss_after_previous[103:1];
      length_after_previous  <= load_miss_length_after_previous;
      limits_after_previous  <= fill_limits(load_miss_length_after_previous);
      packet_after_reference <= load_miss_after_reference[103:1];
      length_after_reference <= load_miss_length_after_reference;
      limits_after_reference <= fill_limits(load_miss_length_after_reference);
    end else begin
      packet_after_previous  <= load_packet_after_previous[103:1];
      length_after_previous  <= load_length_after_previous;
      limits_after_previous  <= fill_limits(load_length_after_previous);
      packet_after_reference <= load_packet_after_reference[103:1];
      length_after_reference <= load_length_after_reference;
      limits_after_reference <= fill_limits(load_length_after_reference);
    end
  end

  // Take the delta from the S3 event of the last cycle if its packet was admitted. Bit 0 of an
  // event packet is always 1 and is not stored, because a register that only ever loads a constant
  // loses its flip-flop in synthesis and then has no partner in the RTL comparison.
  assign packet = {previous_admitted ? packet_after_previous : packet_after_reference, 1'b1};
  assign length = {1'b0, previous_admitted ? length_after_previous : length_after_reference};

  // Find the release of the trace port reset and the two cycles after it
  assign release_cycle = trace_down_seen & ~trace_down;
  assign blocked       = trace_down | release_cycle | settle[0] | settle[1];
  assign restart_clear = release_cycle;

  // Mark the events issued before the restart: the one at S2 in the cycle after the release, and
  // the ones at S3 in the two cycles after it. Their updates and their drops change no state.
  assign stale_update = settle[0];
  assign stale_pack   = settle[0] | settle[1];

  // Write a word when 63 bits are ready and the FIFO has room. word_ready repeats fill >= 63 in
  // its own register, away from the shifter's load on fill.
  assign fifo_write = word_ready & ~fifo_full & ~release_cycle;
  assign fifo_word  = {restart_flag, accumulator[62:0]};

  // Compare the fill with the limits of both candidates for both outcomes of the word write,
  // then pick, to keep fifo_full and the candidate select late in the path
  assign count_fits_without = fill <= ACCUMULATOR_BITS - COUNT_BITS;
  assign count_fits_with    = fill <= ACCUMULATOR_BITS + WORD_BITS - COUNT_BITS;

  assign fits_after_previous.packet_without_word  = fill <= limits_after_previous.packet_without_word;
  assign fits_after_previous.packet_with_word     = fill <= limits_after_previous.packet_with_word;
  assign fits_after_previous.both_without_word    = fill <= limits_after_previous.both_without_word;
  assign fits_after_previous.both_with_word       = fill <= limits_after_previous.both_with_word;
  assign fits_after_reference.packet_without_word = fill <= limits_after_reference.packet_without_word;
  assign fits_after_reference.packet_with_word    = fill <= limits_after_reference.packet_with_word;
  assign fits_after_reference.both_without_word   = fill <= limits_after_reference.both_without_word;
  assign fits_after_reference.both_with_word      = fill <= limits_after_reference.both_with_word;

  assign fits        = previous_admitted ? fits_after_previous : fits_after_reference;
  assign count_fits  = fifo_write ? count_fits_with : count_fits_without;
  assign packet_fits = fifo_write ? fits.packet_with_word : fits.packet_without_word;
  assign both_fit    = fifo_write ? fits.both_with_word : fits.both_without_word;

  // Apply the admission rules in order
  assign pending         = drop_count != 16'd0;
  assign admit_count     = ~blocked & pending & count_fits;
  assign packet_admitted = ~blocked & has_packet & (pending ? both_fit : packet_fits);
  assign packet_dropped  = has_packet & ~packet_admitted;
  assign admit_pad       = ~blocked & ~pending & ~has_packet & (idle_cycles == 4'd8) & (fill != 8'd0) & (fill < WORD_BITS);
  assign admit_any       = admit_count | packet_admitted | admit_pad;

  // Place the packets at the fill level while the rules settle. The word leaves after the
  // append, so that fifo_full reaches only the last select and not the shifter.
  assign count_packet  = {drop_count, KIND_COUNT, 1'b1};
  assign count_placed  = {232'd0, count_packet} << fill;
  assign packet_placed = {148'd0, packet} << fill;

  // Append the admitted packets, count packet first
  always_comb begin
    appended = '0;
    if (admit_count) begin
      appended = count_placed;
    end
    if (packet_admitted) begin
      appended = appended | (admit_count ? packet_placed << COUNT_BITS : packet_placed);
    end
  end

  assign merged = {63'd0, accumulator} | appended;

  // Find the new fill level
  always_comb begin
    if (admit_count & packet_admitted) begin
      grown = fill + length + COUNT_BITS;
    end else if (admit_count) begin
      grown = fill + COUNT_BITS;
    end else if (packet_admitted) begin
      grown = fill + length;
    end else if (admit_pad) begin
      grown = WORD_BITS;
    end else begin
      grown = fill;
    end
  end

  // Update the accumulator and its fill level
  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (reset | release_cycle | fifo_write | has_packet | pending | admit_pad),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  assign fill_next = fifo_write ? grown - WORD_BITS : grown;

  always_ff @(posedge accumulator_clock) begin
    if (reset | release_cycle) begin
      accumulator <= '0;
      fill        <= 8'd0;
      word_ready  <= 1'b0;
    end else begin
      accumulator <= fifo_write ? merged[251:63] : merged[188:0];
      fill        <= fill_next;
      word_ready  <= fill_next >= WORD_BITS;
    end
  end

  // Count drops, held at 65,535. The count is formed for each outcome of the rules ahead of
  // them, so that the rules only select one. A cancel at S2 comes only with a dropped packet.
  assign drops_kept    = {1'b0, queue_drop_count};
  assign drops_dropped = {1'b0, queue_drop_count} + 3'd1 + {2'd0, drop_cancels};
  assign sum_kept      = {1'b0, drop_count} + {14'd0, drops_kept};
  assign sum_dropped   = {1'b0, drop_count} + {14'd0, drops_dropped};

  always_comb begin
    case ({admit_count, packet_dropped})
      2'b00:   drop_count_next = sum_kept[16] ? 16'hffff : sum_kept[15:0];
      2'b01:   drop_count_next = sum_dropped[16] ? 16'hffff : sum_dropped[15:0];
      2'b10:   drop_count_next = {13'd0, drops_kept};
      default: drop_count_next = {13'd0, drops_dropped};
    endcase
  end

  // Keep the packer state
  always_ff @(posedge clk) begin
    if (reset) begin
      has_packet        <= 1'b0;
      previous_admitted <= 1'b0;
      drop_count        <= 16'd0;
      idle_cycles       <= 4'd0;
      restart_flag      <= 1'b1;
      trace_down_seen   <= 1'b0;
      settle            <= 2'd0;
    end else begin
      has_packet        <= load_packet;
      previous_admitted <= packet_admitted;
      drop_count        <= drop_count_next;
      trace_down_seen   <= trace_down;
      settle            <= {settle[0], release_cycle};
      if (admit_any) begin
        idle_cycles <= 4'd0;
      end else if (idle_cycles != 4'd8) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
      if (release_cycle) begin
        restart_flag <= 1'b1;
      end else if (fifo_write) begin
        restart_flag <= 1'b0;
      end
    end
  end

  // Keep the time of the last admitted event packet
  clock_gate reference_gate (
    .clk         (clk),
    .enable      (reset | release_cycle | has_packet),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    if (reset | release_cycle) begin
      reference_time <= 32'd0;
    end else if (packet_admitted) begin
      reference_time <= event_time;
    end
  end

endmodule
