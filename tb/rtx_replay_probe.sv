// Replay stream trace of slice 0

`timescale 1ns/1ps

module rtx_replay_probe;

  localparam int CAUSES = 11;
  localparam int GRANTED = 0;
  localparam int LOADING = 1;
  localparam int JUMPING = 2;
  localparam int ISSUING = 3;
  localparam int NO_CREDIT_OPEN = 4;
  localparam int NO_CREDIT_FULL = 5;
  localparam int ALTERNATION = 6;
  localparam int LAST_CREDIT = 7;
  localparam int BANK_LOST = 8;
  localparam int DRAINING = 9;
  localparam int ABANDONED = 10;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOAD = 3'd1;
  localparam logic [2:0] STATE_PRIME = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  string cause_name [CAUSES] = '{
    "read granted",
    "load and prime",
    "jump to base",
    "request being issued",
    "no credit, crossbar buffer not full",
    "no credit, crossbar buffer full",
    "read held for a waiting new flit",
    "last credit left to the new flit",
    "bank lost to the write",
    "drain after the last read",
    "flag cleared by a sequence write"
  };

  // Slice 0 signals
  logic [2:0]  state;
  logic [5:0]  group;
  logic        read_valid;
  logic        read_grant;
  logic        read_allow;
  logic        jump;
  logic        flagged;
  logic        write_valid;
  logic        write_grant;
  logic        conflict;
  logic        read_first;
  logic [2:0]  credits;
  logic        new_pending;
  logic        new_send;
  logic        pins_valid;
  logic        arrive_valid;
  logic [2:0]  buffer_fill;
  logic        egress_valid;
  logic        credit_return;

  assign state = rtx_tb.dut.u_slice0.u_replay.state;
  assign group = rtx_tb.dut.u_slice0.u_replay.group;
  assign read_valid = rtx_tb.dut.u_slice0.u_replay.read_valid;
  assign read_grant = rtx_tb.dut.u_slice0.u_window.read_grant;
  assign read_allow = rtx_tb.dut.u_slice0.u_egress.read_allow;
  assign jump = rtx_tb.dut.u_slice0.u_replay.jump;
  assign flagged = rtx_tb.dut.u_slice0.u_replay.flagged;
  assign write_valid = rtx_tb.dut.u_slice0.u_window.write_valid;
  assign write_grant = rtx_tb.dut.u_slice0.u_window.write_grant;
  assign conflict = rtx_tb.dut.u_slice0.u_window.conflict;
  assign read_first = rtx_tb.dut.u_slice0.u_window.read_first;
  assign credits = rtx_tb.dut.u_slice0.u_egress.credits;
  assign new_pending = rtx_tb.dut.u_slice0.u_egress.new_pending;
  assign new_send = rtx_tb.dut.u_slice0.u_egress.new_send;
  assign pins_valid = rtx_tb.dut.u_slice0.u_egress.pins_valid;
  assign arrive_valid = rtx_tb.dut.u_slice0.u_egress.arrive_valid;
  assign buffer_fill = 3'(rtx_tb.dut.u_crossbar.fill[0]);
  assign egress_valid = rtx_tb.dut.u_slice0.u_egress.egr_valid;
  assign credit_return = rtx_tb.dut.u_crossbar.in_credit[0];

  // Counts of one service and of the run
  bit serving;
  int service_start;
  int service_group;
  int service_count [CAUSES];
  int total_count [CAUSES];
  int services;
  int first_grant;
  int last_grant;

  // Bank arbitration counts while a replay is served
  int read_eligible;
  int conflicts;
  int conflicts_read_won;
  int conflicts_write_won;
  int read_losses_in_row;
  int write_losses_in_row;
  int read_losses_longest;
  int write_losses_longest;
  int write_requests;
  int write_grants;

  // Egress register loads while a replay is served
  int loads_replay;
  int loads_new;
  int loads_none;

  // Where the slice's credits are while the reader waits for one
  int starved;
  int held_read_path;
  int held_egress;
  int held_buffer;
  int held_return;

  int cycle_now;

  task automatic service_report();
    string line;
    int length;
    int grants;
    length = cycle_now - service_start;
    grants = service_count[GRANTED];
    line = $sformatf("trace: slice 0 group %0d at cycle %0d: %0d reads in %0d cycles", service_group, service_start,
                     grants, length);
    if (grants > 1) begin
      line = {line, $sformatf(", %0d cycles from first to last read", last_grant - first_grant + 1)};
    end
    for (int index = 1; index < CAUSES; index++) begin
      if (service_count[index] != 0) begin
        line = {line, $sformatf("; %s %0d", cause_name[index], service_count[index])};
      end
    end
    $display("%s", line);
  endtask

  function automatic int classify();
    if (read_grant) begin
      return GRANTED;
    end
    if (state == STATE_LOAD || state == STATE_PRIME) begin
      return LOADING;
    end
    if (state == STATE_DRAIN) begin
      return DRAINING;
    end
    if (!flagged) begin
      return ABANDONED;
    end
    if (jump) begin
      return JUMPING;
    end
    if (!read_valid) begin
      return ISSUING;
    end
    if (read_allow) begin
      return BANK_LOST;
    end
    if (credits == 3'd0) begin
      return (buffer_fill == 3'(rtx_pkg::XBAR_SLICE_BUFFER)) ? NO_CREDIT_FULL : NO_CREDIT_OPEN;
    end
    if (pins_valid && new_pending) begin
      return ALTERNATION;
    end
    return LAST_CREDIT;
  endfunction

  // Sample each cycle after the bench has driven its inputs
  always @(negedge rtx_tb.clk) begin
    int cause;
    #0.1;
    cycle_now = rtx_tb.cycle;
    if (rtx_tb.rst_n !== 1'b1) begin
      serving = 0;
    end else if (!serving && state != STATE_IDLE) begin
      serving = 1;
      service_start = cycle_now;
      service_group = int'(group);
      first_grant = -1;
      last_grant = -1;
      for (int index = 0; index < CAUSES; index++) begin
        service_count[index] = 0;
      end
    end else if (serving && state == STATE_IDLE) begin
      serving = 0;
      services++;
      service_report();
    end

    if (serving) begin
      cause = classify();
      service_count[cause]++;
      total_count[cause]++;
      if (cause == GRANTED) begin
        if (first_grant < 0) begin
          first_grant = cycle_now;
        end
        last_grant = cycle_now;
      end

      // Credits out while the read waits for one
      if (cause == NO_CREDIT_OPEN || cause == NO_CREDIT_FULL) begin
        starved++;
        held_read_path += int'(pins_valid) + int'(arrive_valid);
        held_egress += int'(egress_valid);
        held_buffer += int'(buffer_fill);
        held_return += int'(credit_return);
      end

      // Bank arbitration alone
      if (read_valid && read_allow) begin
        read_eligible++;
      end
      if (conflict) begin
        conflicts++;
        if (read_first) begin
          conflicts_read_won++;
          write_losses_in_row++;
          read_losses_in_row = 0;
        end else begin
          conflicts_write_won++;
          read_losses_in_row++;
          write_losses_in_row = 0;
        end
        read_losses_longest = (read_losses_in_row > read_losses_longest) ? read_losses_in_row : read_losses_longest;
        write_losses_longest = (write_losses_in_row > write_losses_longest) ? write_losses_in_row : write_losses_longest;
      end
      if (write_valid) begin
        write_requests++;
        if (write_grant) begin
          write_grants++;
        end
      end

      // Egress register
      if (arrive_valid) begin
        loads_replay++;
      end else if (new_send) begin
        loads_new++;
      end else begin
        loads_none++;
      end
    end
  end

  final begin
    int cycles_served;
    cycles_served = 0;
    for (int index = 0; index < CAUSES; index++) begin
      cycles_served += total_count[index];
    end
    $display("trace: slice 0 served %0d replays in %0d cycles", services, cycles_served);
    for (int index = 0; index < CAUSES; index++) begin
      $display("trace:   %-40s %6d", cause_name[index], total_count[index]);
    end
    $display("trace: bank: cycles with a read request and a credit %0d, reads granted %0d; conflicts %0d, read won %0d, write won %0d",
             read_eligible, total_count[GRANTED], conflicts, conflicts_read_won, conflicts_write_won);
    $display("trace: bank: conflicts lost in a row at most, read %0d, write %0d", read_losses_longest,
             write_losses_longest);
    $display("trace: bank: cycles with a write request %0d, writes granted %0d", write_requests, write_grants);
    $display("trace: credits out in %0d cycles without one: read path %0d, egress register %0d, crossbar buffer %0d, return %0d",
             starved, held_read_path, held_egress, held_buffer, held_return);
    $display("trace: egress register: replayed %0d, new %0d, empty %0d", loads_replay, loads_new, loads_none);
  end

endmodule
