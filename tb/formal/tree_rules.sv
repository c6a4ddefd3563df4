// Minimum tree rules

module tree_rules
  import rtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_valid,
  input  logic [5:0]   row_group,
  input  logic [127:0] row_acks,
  input  logic [15:0]  row_base,
  input  logic [15:0]  row_limit,
  input  logic [7:0]   row_mask
);

  logic        base_we;
  logic [5:0]  base_group;
  logic [15:0] base_value;
  logic        tree_error_pulse;

  rtx_base_tree u_tree (
    .clk (clk), .rst_n (rst_n), .row_valid (row_valid), .row_group (row_group), .row_acks (row_acks),
    .row_base (row_base), .row_limit (row_limit), .row_mask (row_mask), .base_we (base_we),
    .base_group (base_group), .base_value (base_value), .tree_error_pulse (tree_error_pulse), .busy ()
  );

  // Start from reset, then run
  logic started;

  reset_start u_start (.clk (clk), .rst_n (rst_n), .started (started));

  // Keep the limit in_window one region
  // The specification bounds next_seq - base by the largest region of 512 entries.
  always @(*) begin
    assume (row_limit <= 16'd512);
  end

  // Offer one row throughout
  // Only row_valid changes, so the expectation needs no delayed copy of the row.
  logic [127:0] row_acks_last;
  logic [15:0]  row_base_last;
  logic [15:0]  row_limit_last;
  logic [7:0]   row_mask_last;
  logic [5:0]   row_group_last;

  always_ff @(posedge clk) begin
    row_acks_last <= row_acks;
    row_base_last <= row_base;
    row_limit_last <= row_limit;
    row_mask_last <= row_mask;
    row_group_last <= row_group;
  end

  always @(*) begin
    if (started) begin
      assume (row_acks == row_acks_last && row_base == row_base_last && row_limit == row_limit_last);
      assume (row_mask == row_mask_last && row_group == row_group_last);
    end
  end

  // Apply the specification's rule to the row
  // A distance d(x, base) is at most the limit exactly when x lies in the cyclic window from
  // the base to base + limit, which is how the rule is written here.
  logic [15:0]                   window_end;
  logic                          in_window;
  logic                          any_over;
  logic                          at_base;
  logic                          expect_error;
  logic                          expect_hold;

  always_comb begin
    any_over = 1'b0;
    at_base = 1'b0;
    window_end = row_base + row_limit;
    for (int c = 0; c < NUM_CHILDREN; c++) begin
      if (row_base <= window_end) begin
        in_window = row_acks[16*c +: 16] >= row_base && row_acks[16*c +: 16] <= window_end;
      end else begin
        in_window = row_acks[16*c +: 16] >= row_base || row_acks[16*c +: 16] <= window_end;
      end
      if (row_mask[c] && !in_window) begin
        any_over = 1'b1;
      end
      if (row_mask[c] && row_acks[16*c +: 16] == row_base) begin
        at_base = 1'b1;
      end
    end
    expect_error = row_valid & any_over;
    expect_hold = ~row_valid | any_over | at_base | (row_mask == '0);
  end

  // Delay the expectation by the tree's two stages
  logic [1:0]  error_due;
  logic [1:0]  hold_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_due <= '0;
      hold_due <= '1;
    end else begin
      error_due <= {error_due[0], expect_error};
      hold_due <= {hold_due[0], expect_hold};
    end
  end

  // A member beyond the limit raises the error and holds the base
  always @(*) begin
    if (started && rst_n) begin
      assert (tree_error_pulse == error_due[1]);
    end
  end

  // No base is written with an empty mask or a member at the base
  always @(*) begin
    if (started && rst_n && hold_due[1]) begin
      assert (!base_we);
    end
  end

endmodule
