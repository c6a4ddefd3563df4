// Replay flag and reader trace of one group of slice 0

`timescale 1ns/1ps

module rtx_drain_probe;

  string state_name [5] = '{"IDLE", "LOAD", "PRIME", "STREAM", "DRAIN"};

  // Slice 0 signals
  logic [2:0]   state;
  logic [5:0]   group;
  logic [15:0]  pointer;
  logic [15:0]  remaining;
  logic         read_valid;
  logic         read_grant;
  logic         aborted;
  logic         clear_valid;
  logic [5:0]   clear_group;
  logic [63:0]  flags;
  logic         expire_valid;
  logic [5:0]   expire_group;
  logic         seq_write;
  logic [5:0]   seq_group;
  logic [15:0]  seq_value;
  logic         admit;
  logic [5:0]   admit_group;
  logic [15:0]  admit_seq;
  logic         in_flight;
  logic [2:0]   credits;
  logic         egress_valid;
  logic         egress_replay;
  logic [5:0]   egress_group;
  logic [15:0]  egress_seq;

  assign state = rtx_tb.dut.u_slice0.u_replay.state;
  assign group = rtx_tb.dut.u_slice0.u_replay.group;
  assign pointer = rtx_tb.dut.u_slice0.u_replay.pointer;
  assign remaining = rtx_tb.dut.u_slice0.u_replay.remaining;
  assign read_valid = rtx_tb.dut.u_slice0.u_replay.read_valid;
  assign read_grant = rtx_tb.dut.u_slice0.u_replay.read_grant;
  assign aborted = rtx_tb.dut.u_slice0.u_replay.aborted;
  assign clear_valid = rtx_tb.dut.u_slice0.u_replay.clear_valid;
  assign clear_group = rtx_tb.dut.u_slice0.u_replay.clear_group;
  assign flags = rtx_tb.dut.u_slice0.u_intake.replay_all;
  assign expire_valid = rtx_tb.dut.u_slice0.u_intake.expire_valid;
  assign expire_group = rtx_tb.dut.u_slice0.u_intake.expire_group;
  assign seq_write = rtx_tb.dut.u_slice0.u_intake.seq_wr_valid;
  assign seq_group = rtx_tb.dut.u_slice0.u_intake.seq_wr_group;
  assign seq_value = rtx_tb.dut.u_slice0.u_intake.seq_wr_value;
  assign admit = rtx_tb.dut.u_slice0.u_intake.admit;
  assign admit_group = rtx_tb.dut.u_slice0.u_intake.head_group;
  assign admit_seq = rtx_tb.dut.u_slice0.u_intake.head_seq;
  assign in_flight = rtx_tb.dut.u_slice0.u_egress.replay_in_flight;
  assign credits = rtx_tb.dut.u_slice0.u_egress.credits;
  assign egress_valid = rtx_tb.dut.u_slice0.u_egress.egr_valid;
  assign egress_replay = rtx_tb.dut.u_slice0.u_egress.egr_replay;
  assign egress_group = rtx_tb.dut.u_slice0.u_egress.egr_group;
  assign egress_seq = rtx_tb.dut.u_slice0.u_egress.egr_seq;

  int traced;
  logic [2:0] last_state;
  logic last_flag;
  logic last_read_valid;
  logic last_aborted;
  logic last_in_flight;

  initial begin
    if (!$value$plusargs("trace_group=%d", traced)) begin
      traced = 5;
    end
    last_state = 3'd0;
    last_flag = 1'b0;
    last_read_valid = 1'b0;
    last_aborted = 1'b0;
    last_in_flight = 1'b0;
  end

  // Print a line for every event of the traced group
  always @(negedge rtx_tb.clk) begin
    string events;
    bit serving;
    bit flag;
    #0.1;
    if (rtx_tb.rst_n === 1'b1) begin
      events = "";
      serving = int'(group) == traced && state != 3'd0;
      flag = flags[traced];

      // Collect the cycle's events
      if (expire_valid && int'(expire_group) == traced) begin
        events = {events, " expiry"};
      end
      if (seq_write && int'(seq_group) == traced) begin
        events = {events, $sformatf(" GROUP_SEQ %0d", seq_value)};
      end
      if (admit && int'(admit_group) == traced) begin
        events = {events, $sformatf(" admit %0d", admit_seq)};
      end
      if (clear_valid && int'(clear_group) == traced) begin
        events = {events, " clear"};
      end
      if (flag != last_flag) begin
        events = {events, flag ? " flag set" : " flag cleared"};
      end
      if (state != last_state && (serving || int'(group) == traced)) begin
        events = {events, $sformatf(" reader %s", state_name[state])};
      end
      if (serving && read_grant) begin
        events = {events, " read granted"};
      end
      if (serving && read_valid != last_read_valid) begin
        events = {events, read_valid ? " read request" : " read request gone"};
      end
      if (serving && aborted != last_aborted) begin
        events = {events, aborted ? " abort mark set" : " abort mark clear"};
      end
      if (egress_valid && int'(egress_group) == traced) begin
        events = {events, $sformatf(" egress %s %0d", egress_replay ? "replayed" : "new", egress_seq)};
      end

      // Print them beside the state
      if (events != "") begin
        $display("drain: cycle %0d:%s; reader %s group %0d pointer %0d remaining %0d read %0d abort %0d; flag %0d; in flight %0d; credits %0d",
                 rtx_tb.cycle, events, state_name[state], group, pointer, remaining, read_valid, aborted, flag, in_flight,
                 credits);
      end
      last_state = state;
      last_flag = flag;
      last_read_valid = read_valid;
      last_aborted = aborted;
      last_in_flight = in_flight;
    end
  end

endmodule
