// Two-flop synchronizer model for the FIFO stress bench
//
// The same ports and parameters as the block's synchronizer. Where the input has changed within WINDOW_PS before
// the edge, the first stage takes the new value at this edge or, at random, at the next one, as a flip-flop does
// whose input changes within its setup window and resolves to the old value. Each bit of a bus has its own
// instance, so the bits of a Gray pointer resolve apart, as in silicon.

module synchronizer #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  localparam time WINDOW_PS = 100;

  logic [STAGES-1:0] stage;
  logic              first;
  time               changed = 0;

  always @(data_in) changed = $time;

  always @(posedge clk) begin
    if (reset) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      first = (data_in !== stage[0] && $time - changed <= WINDOW_PS && $urandom_range(0, 1) == 1) ? stage[0] : data_in;
      stage <= {stage[STAGES-2:0], first};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
