// Unit testbench of the record crossbar, with lane queues and banks as models

module bas_xbar_tb;
  import bas_pkg::*;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic cur_tag = 1'b0;
  logic [LANES-1:0] rec_valid = '0;
  logic [LANES-1:0] rec_tag = '0;
  logic [8*LANES-1:0] rec_session = '0;
  logic [12*LANES-1:0] rec_sn = '0;
  logic [LANES-1:0] rec_pop;
  logic [LANES-1:0] lane_idle;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_ready = '0;
  logic [6*BANKS-1:0] bank_row;
  logic [12*BANKS-1:0] bank_sn;
  logic [4*BANKS-1:0] bank_lane;
  logic [BANKS-1:0] bank_retire = '0;
  logic [4*BANKS-1:0] bank_retire_lane = '0;

  bas_xbar #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cur_tag(cur_tag),
    .rec_valid(rec_valid),
    .rec_tag(rec_tag),
    .rec_session(rec_session),
    .rec_sn(rec_sn),
    .rec_pop(rec_pop),
    .lane_idle(lane_idle),
    .bank_valid(bank_valid),
    .bank_ready(bank_ready),
    .bank_row(bank_row),
    .bank_sn(bank_sn),
    .bank_lane(bank_lane),
    .bank_retire(bank_retire),
    .bank_retire_lane(bank_retire_lane)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int monitor_errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic monitor_fail(input string what);
    monitor_errors++;
    if (monitor_errors <= 20) begin
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Records carry a serial number per session, to check their order at the bank
  typedef struct {
    bit tag;
    logic [7:0] session;
    logic [11:0] sn;
  } record_t;

  typedef struct {
    int cycle;
    logic [3:0] lane;
  } retire_t;

  record_t lane_queue [LANES][$];
  retire_t retire_queue [BANKS][$];
  bit in_flight [LANES][BANKS];
  bit register_valid [BANKS];
  record_t register_record [BANKS];
  logic [3:0] register_lane [BANKS];
  int last_grant [BANKS];
  logic [11:0] last_sn [256];
  bit seen_session [256];
  int next_sn [256];

  int cycle = 0;
  int ready_percent = 100;
  int retire_delay_min = 1;
  int retire_delay_max = 1;
  int grants [BANKS];
  int first_grant_cycle = -1;
  int last_grant_cycle = -1;
  int masked_pops = 0;

  task automatic model_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        in_flight[lane][bank] = 1'b0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      retire_queue[bank].delete();
      register_valid[bank] = 1'b0;
      last_grant[bank] = LANES - 1;
      grants[bank] = 0;
    end
  endtask

  task automatic enqueue(input int lane, input bit tag, input int session);
    record_t record;

    record.tag = tag;
    record.session = 8'(session);
    record.sn = 12'(next_sn[session]);
    next_sn[session]++;
    lane_queue[lane].push_back(record);
  endtask

  function automatic bit requests(input int lane, input int bank);
    if (lane_queue[lane].size() == 0) begin
      return 1'b0;
    end
    return lane_queue[lane][0].tag == cur_tag
        && int'(lane_queue[lane][0].session[7:6]) == bank
        && !in_flight[lane][bank];
  endfunction

  function automatic bit lane_busy(input int lane);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (in_flight[lane][bank]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One process drives the models on the falling edge and then checks what the
  // rising edge will take, so that no two processes race
  always @(negedge clk) begin
    if (!rst_n) begin
      rec_valid = '0;
      bank_ready = '0;
      bank_retire = '0;
      model_clear();
    end else begin
      // Lane heads
      for (int lane = 0; lane < LANES; lane++) begin
        rec_valid[lane] = lane_queue[lane].size() > 0;
        if (rec_valid[lane]) begin
          rec_tag[lane] = lane_queue[lane][0].tag;
          rec_session[8*lane +: 8] = lane_queue[lane][0].session;
          rec_sn[12*lane +: 12] = lane_queue[lane][0].sn;
        end
      end

      // Banks
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ready[bank] = $urandom_range(99) < ready_percent;
        bank_retire[bank] = retire_queue[bank].size() > 0 && retire_queue[bank][0].cycle == cycle;
        if (bank_retire[bank]) begin
          bank_retire_lane[4*bank +: 4] = retire_queue[bank][0].lane;
        end
      end

      #1;

      if (dut.rst_local_n) begin
        // Idle lanes, as the state after the last edge
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_idle[lane] !== !lane_busy(lane)) begin
            monitor_fail($sformatf("lane_idle[%0d] is %b", lane, lane_idle[lane]));
          end
        end

        // Input registers
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_valid[bank] !== register_valid[bank]) begin
            monitor_fail($sformatf("bank_valid[%0d]", bank));
          end else if (register_valid[bank]) begin
            if (bank_row[6*bank +: 6] !== register_record[bank].session[5:0]
                || bank_sn[12*bank +: 12] !== register_record[bank].sn
                || bank_lane[4*bank +: 4] !== register_lane[bank]) begin
              monitor_fail($sformatf("bank %0d input register contents", bank));
            end
          end
        end

        // Grants against a reference round robin
        for (int bank = 0; bank < BANKS; bank++) begin
          bit any_request;
          bit register_free;
          int expected;
          int granted;
          int count;

          any_request = 1'b0;
          expected = -1;
          for (int step = 1; step <= LANES; step++) begin
            int lane;

            lane = (last_grant[bank] + step) % LANES;
            if (requests(lane, bank) && expected < 0) begin
              expected = lane;
            end
          end
          any_request = expected >= 0;
          register_free = !register_valid[bank] || bank_ready[bank];

          granted = -1;
          count = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (rec_pop[lane] && rec_valid[lane] && int'(rec_session[8*lane + 6 +: 2]) == bank) begin
              granted = lane;
              count++;
            end
          end

          if (count > 1) begin
            monitor_fail($sformatf("bank %0d granted %0d lanes", bank, count));
          end
          if (any_request && register_free && granted != expected) begin
            monitor_fail($sformatf("bank %0d granted lane %0d, round robin gives %0d", bank, granted,
                                   expected));
          end
          if (granted >= 0 && !(any_request && register_free)) begin
            monitor_fail($sformatf("bank %0d granted lane %0d without a free register", bank, granted));
          end
          if (granted >= 0 && rec_tag[granted] !== cur_tag) begin
            masked_pops++;
          end
        end

        for (int lane = 0; lane < LANES; lane++) begin
          if (rec_pop[lane] && !rec_valid[lane]) begin
            monitor_fail($sformatf("pop of empty lane %0d", lane));
          end
        end

        // Takes by the banks, with session order
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_valid[bank] && bank_ready[bank] && register_valid[bank]) begin
            retire_t retire;
            int session;
            int previous;

            session = int'(register_record[bank].session);
            if (seen_session[session] && register_record[bank].sn != last_sn[session] + 12'd1) begin
              monitor_fail($sformatf("session %0d: record %0d after %0d", session,
                                     register_record[bank].sn, last_sn[session]));
            end
            seen_session[session] = 1'b1;
            last_sn[session] = register_record[bank].sn;

            previous = retire_queue[bank].size() > 0 ? retire_queue[bank][$].cycle : cycle;
            retire.cycle = cycle + $urandom_range(retire_delay_max, retire_delay_min);
            if (retire.cycle <= previous) begin
              retire.cycle = previous + 1;
            end
            retire.lane = register_lane[bank];
            retire_queue[bank].push_back(retire);
            register_valid[bank] = 1'b0;
          end
        end

        // Edge effects: retires, then grants
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_retire[bank]) begin
            in_flight[int'(bank_retire_lane[4*bank +: 4])][bank] = 1'b0;
            void'(retire_queue[bank].pop_front());
          end
        end

        for (int lane = 0; lane < LANES; lane++) begin
          if (rec_pop[lane] && lane_queue[lane].size() > 0) begin
            int bank;

            bank = int'(lane_queue[lane][0].session[7:6]);
            if (in_flight[lane][bank]) begin
              monitor_fail($sformatf("lane %0d has two records in flight at bank %0d", lane, bank));
            end
            in_flight[lane][bank] = 1'b1;
            register_valid[bank] = 1'b1;
            register_record[bank] = lane_queue[lane][0];
            register_lane[bank] = 4'(lane);
            last_grant[bank] = lane;
            grants[bank]++;
            if (first_grant_cycle < 0) begin
              first_grant_cycle = cycle;
            end
            last_grant_cycle = cycle;
            void'(lane_queue[lane].pop_front());
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sequences
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit tag_pending(input bit tag);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < lane_queue[lane].size(); i++) begin
        if (lane_queue[lane][i].tag == tag) begin
          return 1'b1;
        end
      end
      if (lane_busy(lane)) begin
        return 1'b1;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (register_valid[bank]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Wait until the current tag's records have all retired, as the rows_done
  // of that PPDU would
  task automatic finish_tag();
    int guard;

    guard = 0;
    while (tag_pending(cur_tag) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 5000, $sformatf("records of tag %0d all retire", cur_tag));
  endtask

  initial begin
    int round_cycles;
    int ppdu;

    model_clear();
    for (int session = 0; session < 256; session++) begin
      next_sn[session] = 0;
      seen_session[session] = 1'b0;
    end

    wait_cycles(3);
    check(rec_pop === '0 && bank_valid === '0 && lane_idle === '1, "reset state");
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    // Eight lanes into bank 0: one grant a cycle, in lane order
    cur_tag = 1'b0;
    ready_percent = 100;
    retire_delay_min = 1;
    retire_delay_max = 1;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        enqueue(lane, 1'b0, lane);
      end
    end
    first_grant_cycle = -1;
    wait_cycles(26);
    round_cycles = last_grant_cycle - first_grant_cycle;
    check(grants[0] >= 25, $sformatf("%0d grants in 26 cycles at one bank", grants[0]));
    check(round_cycles == grants[0] - 1, "grants on consecutive cycles");
    finish_tag();
    check(grants[0] == 32, "all 32 records granted");

    // A slow bank: every lane still gets a turn within eight grants
    ready_percent = 30;
    retire_delay_min = 2;
    retire_delay_max = 6;
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        enqueue(lane, 1'b0, 64 + lane);
      end
    end
    finish_tag();

    // Next-PPDU heads stay masked and do not block the current PPDU
    ready_percent = 100;
    retire_delay_min = 1;
    retire_delay_max = 3;
    masked_pops = 0;
    for (int lane = 0; lane < 4; lane++) begin
      enqueue(lane, 1'b0, lane + 4);
      enqueue(lane, 1'b0, lane + 4);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enqueue(lane, 1'b1, 128 + lane);
    end
    for (int lane = 4; lane < LANES; lane++) begin
      enqueue(lane, 1'b1, lane);
    end
    finish_tag();
    check(masked_pops == 0, "no record of the other tag popped");
    for (int lane = 4; lane < LANES; lane++) begin
      check(lane_queue[lane].size() == 2, $sformatf("lane %0d keeps its next-PPDU records", lane));
    end
    cur_tag = 1'b1;
    finish_tag();
    check(masked_pops == 0, "no record popped against cur_tag after the switch");
    for (int lane = 0; lane < LANES; lane++) begin
      check(lane_queue[lane].size() == 0, $sformatf("lane %0d drained after the switch", lane));
    end

    // PPDUs back to back; every session moves to another lane in the next PPDU
    ready_percent = 50;
    retire_delay_min = 1;
    retire_delay_max = 5;
    cur_tag = 1'b0;
    for (ppdu = 0; ppdu < 10; ppdu++) begin
      for (int i = 0; i < 40; i++) begin
        int session;

        session = $urandom_range(255);
        enqueue((session + ppdu) % LANES, 1'(ppdu), session);
      end
      if (ppdu > 0) begin
        finish_tag();
        cur_tag = 1'(ppdu);
      end
    end
    finish_tag();

    // Reset with records in flight
    for (int i = 0; i < 40; i++) begin
      enqueue($urandom_range(LANES - 1), cur_tag, $urandom_range(255));
    end
    wait_cycles(5);
    check(lane_idle !== '1, "records in flight before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    check(rec_pop === '0 && bank_valid === '0 && lane_idle === '1,
          "outputs clear within two cycles of reset");
    wait_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    for (int session = 0; session < 256; session++) begin
      seen_session[session] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      enqueue(lane, cur_tag, 3 * lane);
    end
    finish_tag();

    check(monitor_errors == 0, $sformatf("cycle monitor, %0d errors", monitor_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
