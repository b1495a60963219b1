// Five-bin window over one history spectrum, sliding by one bin per cycle. The
// first four bins of a frame (510, 511, 0 and 1) are also kept in hold registers,
// and while the next frame's first four bins arrive the window takes the held ones
// instead, so its last four windows stay whole; bin 2 then loads the next first window.
module south_window (
  input  logic             clk,
  input  logic             hold,
  input  logic             load,
  input  logic [15:0]      in_value,
  output logic [4:0][15:0] taps
);

  logic [3:0][15:0] holds;

  always_ff @(posedge clk) begin
    if (load) begin
      taps <= {in_value, holds};
    end else if (hold) begin
      taps <= {holds[0], taps[4:1]};
    end else begin
      taps <= {in_value, taps[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      holds <= {in_value, holds[3:1]};
    end
  end

endmodule
