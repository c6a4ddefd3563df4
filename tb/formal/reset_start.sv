// Reset in the first cycle alone

module reset_start (
  input  logic clk,
  input  logic rst_n,
  output logic started
);

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

endmodule
