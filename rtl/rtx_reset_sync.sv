// Reset synchronizers

module rtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_n,
  output logic fabric_rst_n,
  output logic fabric_core_rst_n,
  output logic core_fabric_rst_n
);

  logic [1:0] core_stage;
  logic [1:0] fabric_stage;
  logic [1:0] fabric_core_stage;
  logic [1:0] core_fabric_stage;

  // Core reset on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stage <= 2'b00;
    end else begin
      core_stage <= {core_stage[0], 1'b1};
    end
  end

  // Fabric reset on hclk
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_stage <= 2'b00;
    end else begin
      fabric_stage <= {fabric_stage[0], 1'b1};
    end
  end

  // Fabric reset on clk, which returns the bridge's core side to idle
  always_ff @(posedge clk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_core_stage <= 2'b00;
    end else begin
      fabric_core_stage <= {fabric_core_stage[0], 1'b1};
    end
  end

  // Core reset on hclk, which ends a forwarded access with an error
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_fabric_stage <= 2'b00;
    end else begin
      core_fabric_stage <= {core_fabric_stage[0], 1'b1};
    end
  end

  assign core_rst_n = core_stage[1];
  assign fabric_rst_n = fabric_stage[1];
  assign fabric_core_rst_n = fabric_core_stage[1];
  assign core_fabric_rst_n = core_fabric_stage[1];

endmodule
