// Bank arbitration rules

module window_rules (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          write_valid,
  input  logic [8:0]    write_entry,
  input  logic [255:0]  write_data,
  input  logic          read_valid,
  input  logic [8:0]    read_entry,
  input  logic          read_allow
);

  logic write_ready;
  logic write_grant;
  logic read_grant;

  rtx_window u_window (
    .clk (clk), .rst_n (rst_n), .write_valid (write_valid), .write_entry (write_entry),
    .write_data (write_data), .write_ready (write_ready), .write_grant (write_grant),
    .read_valid (read_valid), .read_entry (read_entry), .read_allow (read_allow),
    .read_grant (read_grant), .read_data (), .sp_bist_sel (1'b0), .sp_bist_ce (1'b0),
    .sp_bist_we (1'b0), .sp_bist_addr ('0), .sp_bist_wdata ('0), .sp_bist_rdata ()
  );

  // Start from reset, then run
  logic started;

  reset_start u_start (.clk (clk), .rst_n (rst_n), .started (started));

  // Classify the cycle
  logic same_bank;
  logic same_entry;
  logic conflict;

  assign same_bank = write_entry[0] == read_entry[0];
  assign same_entry = write_entry == read_entry;
  assign conflict = write_valid & read_valid & read_allow & same_bank;

  // Remember who lost the last conflict
  logic seen_conflict;
  logic read_lost_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_conflict <= 1'b0;
      read_lost_last <= 1'b0;
    end else if (conflict) begin
      seen_conflict <= 1'b1;
      read_lost_last <= ~read_grant;
    end
  end

  always @(*) begin
    if (started && rst_n) begin
      // Grant only what is requested, one access per bank
      assert (!write_grant || write_valid);
      assert (!read_grant || (read_valid && read_allow));
      assert (!(write_grant && read_grant && same_bank));

      // Grant both requesters when they do not meet
      if (!conflict) begin
        assert (write_grant == write_valid);
        assert (read_grant == (read_valid && read_allow));
      end

      // Resolve every conflict
      if (conflict) begin
        assert (write_grant != read_grant);
      end

      // Make a read of the pending write's entry wait for the write
      if (write_valid && same_entry) begin
        assert (!read_grant);
      end

      // Let the loser of the last conflict win the next one on other entries
      if (conflict && !same_entry && seen_conflict) begin
        assert (read_grant == read_lost_last);
      end

      // Claim no more with the early write grant than with the grant
      assert (!write_ready || write_grant);
    end
  end

endmodule
