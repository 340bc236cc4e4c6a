// Unit testbench of the register port and the command engine on asynchronous clocks

module bas_cmd_tb #(
  parameter real CORE_PERIOD = 1.2195,
  parameter bit PORT_RESETS = 1'b1
);
  import bas_pkg::*;

  localparam int LANES = 8;
  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd0, 8'(LANES)};

  // reg_clk near 5 ns, each half period drawn anew so the phase wanders
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    forever begin
      #(2.5 + real'(int'($urandom_range(300)) - 150) / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Host side
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Crossing, each bit with its own wire delay
  logic x_req;
  logic x_write;
  logic [7:0] x_addr;
  logic [31:0] x_wdata;
  logic x_ack;
  logic [31:0] x_rdata;
  logic core_ready;
  logic [41:0] to_core_src;
  logic [41:0] to_core;
  logic [33:0] to_port_src;
  logic [33:0] to_port;

  assign to_core_src = {x_req, x_write, x_addr, x_wdata};
  assign to_port_src = {x_ack, core_ready, x_rdata};

  for (genvar bit_index = 0; bit_index < 42; bit_index++) begin : g_skew_to_core
    always @(to_core_src[bit_index]) begin
      to_core[bit_index] <= #(real'($urandom_range(400)) / 1000.0) to_core_src[bit_index];
    end
  end

  for (genvar bit_index = 0; bit_index < 34; bit_index++) begin : g_skew_to_port
    always @(to_port_src[bit_index]) begin
      to_port[bit_index] <= #(real'($urandom_range(400)) / 1000.0) to_port_src[bit_index];
    end
  end

  // Core neighbours
  logic map_ready;
  logic [BANKS-1:0] bank_ready;
  logic ppdu_active;
  logic cmd_pending;
  logic map_cmd_valid;
  logic map_cmd_set;
  logic [7:0] map_cmd_station;
  logic [2:0] map_cmd_tid;
  logic [7:0] map_cmd_session;
  logic map_cmd_done;
  logic [BANKS-1:0] bank_cmd_valid;
  logic bank_cmd_setup;
  logic [5:0] bank_cmd_row;
  logic [11:0] bank_cmd_start;
  logic [7:0] bank_cmd_size_m1;
  logic [3:0] bank_cmd_tid;
  logic [BANKS-1:0] bank_cmd_done;
  logic [7:0] counter_addr;
  logic [31:0] counter_rdata;
  logic [47:0] ap_addr;
  logic [15:0] duration;

  bas_reg_port #(
    .LANES(LANES)
  ) u_port (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_ready(to_port[32]),
    .x_req(x_req),
    .x_write(x_write),
    .x_addr(x_addr),
    .x_wdata(x_wdata),
    .x_ack(to_port[33]),
    .x_rdata(to_port[31:0])
  );

  bas_cmd u_cmd (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .x_req(to_core[41]),
    .x_write(to_core[40]),
    .x_addr(to_core[39:32]),
    .x_wdata(to_core[31:0]),
    .x_ack(x_ack),
    .x_rdata(x_rdata),
    .map_ready(map_ready),
    .bank_ready(bank_ready),
    .core_ready(core_ready),
    .ppdu_active(ppdu_active),
    .cmd_pending(cmd_pending),
    .map_cmd_valid(map_cmd_valid),
    .map_cmd_set(map_cmd_set),
    .map_cmd_station(map_cmd_station),
    .map_cmd_tid(map_cmd_tid),
    .map_cmd_session(map_cmd_session),
    .map_cmd_done(map_cmd_done),
    .bank_cmd_valid(bank_cmd_valid),
    .bank_cmd_setup(bank_cmd_setup),
    .bank_cmd_row(bank_cmd_row),
    .bank_cmd_start(bank_cmd_start),
    .bank_cmd_size_m1(bank_cmd_size_m1),
    .bank_cmd_tid(bank_cmd_tid),
    .bank_cmd_done(bank_cmd_done),
    .counter_addr(counter_addr),
    .counter_rdata(counter_rdata),
    .ap_addr(ap_addr),
    .duration(duration)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  function automatic logic [31:0] counter_value(logic [7:0] number);
    return {number, 8'hC3, ~number, number ^ 8'h5A};
  endfunction

  // Map and bank models: ready after their clears, done after a random delay.
  // Like every unit they reset from a registered copy of core_rst_n.
  logic model_rst_n;

  always @(posedge core_clk) begin
    model_rst_n <= core_rst_n;
  end

  int map_clear;
  int map_timer;
  bit map_busy;
  int bank_clear;
  int bank_timer [BANKS];
  logic [BANKS-1:0] bank_busy;
  logic map_done_last;
  logic [BANKS-1:0] bank_done_last;

  always @(posedge core_clk) begin
    if (!model_rst_n) begin
      map_ready <= 1'b0;
      map_clear <= 0;
      map_busy <= 1'b0;
      map_cmd_done <= 1'b0;
      bank_ready <= '0;
      bank_clear <= 0;
      bank_busy <= '0;
      bank_cmd_done <= '0;
    end else begin
      map_clear <= map_clear + 1;
      map_ready <= map_clear >= 256;
      bank_clear <= bank_clear + 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ready[bank] <= bank_clear >= 64 + 3 * bank;
      end

      map_cmd_done <= 1'b0;
      if (map_cmd_valid && !map_busy && !map_cmd_done) begin
        map_busy <= 1'b1;
        map_timer <= $urandom_range(4);
      end else if (map_busy) begin
        if (map_timer == 0) begin
          map_cmd_done <= 1'b1;
          map_busy <= 1'b0;
        end else begin
          map_timer <= map_timer - 1;
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        bank_cmd_done[bank] <= 1'b0;
        if (bank_cmd_valid[bank] && !bank_busy[bank] && !bank_cmd_done[bank]) begin
          bank_busy[bank] <= 1'b1;
          bank_timer[bank] <= $urandom_range(6);
        end else if (bank_busy[bank]) begin
          if (bank_timer[bank] == 0) begin
            bank_cmd_done[bank] <= 1'b1;
            bank_busy[bank] <= 1'b0;
          end else begin
            bank_timer[bank] <= bank_timer[bank] - 1;
          end
        end
      end
    end
  end

  // Counter read port, registered
  always @(posedge core_clk) begin
    counter_rdata <= counter_value(counter_addr);
  end

  // User-list model: a start needs the registered entry_start_ok, so one can
  // still come in the cycle after cmd_pending rises. As the contract asks,
  // ppdu_active covers it by staying high while no command is pending and for
  // a few cycles after one is.
  logic start_ok;
  logic ppdu_live;
  int ppdu_left;
  int ppdu_rate = 12;
  int guard_cycles = 3;
  int ppdus = 0;
  int guard;
  logic live_next;

  always @(posedge core_clk) begin
    if (!model_rst_n) begin
      start_ok <= 1'b0;
      ppdu_live <= 1'b0;
      ppdu_active <= 1'b1;
      guard <= 0;
    end else begin
      start_ok <= !cmd_pending && core_ready;
      live_next = ppdu_live;
      if (ppdu_live) begin
        live_next = ppdu_left != 0;
        ppdu_left <= ppdu_left - 1;
      end else if (start_ok && $urandom_range(ppdu_rate) == 0) begin
        live_next = 1'b1;
        ppdu_left <= $urandom_range(150, 10);
        ppdus++;
      end
      ppdu_live <= live_next;
      guard <= !cmd_pending ? guard_cycles : (guard > 0 ? guard - 1 : 0);
      ppdu_active <= live_next || !cmd_pending || guard > 1;
    end
  end

  // Session commands run since the last core reset, by (station, TID, session)
  int runs [int];
  int core_epoch = 0;
  logic [11:0] param_start = '0;
  logic [7:0] param_size_m1 = '0;
  bit param_known = 1'b1;

  function automatic int session_key(logic [31:0] wdata);
    return int'({wdata[24], wdata[18:0]});
  endfunction

  // Core-side monitors
  logic map_valid_last;
  logic [47:0] ap_last;
  logic [15:0] duration_last;
  logic pending_last;
  logic x_ack_last;
  logic [31:0] x_rdata_last;
  int core_reset_age = 0;
  int core_reset_held = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_age <= 0;
      core_reset_held <= core_reset_held + 1;
      runs.delete();
    end else begin
      core_reset_age <= core_reset_age + 1;
      core_reset_held <= 0;
    end

    if (core_rst_n && core_reset_age > 2) begin
      // A session command starts only between PPDUs, with the fields of its request
      if (map_cmd_valid && !map_valid_last) begin
        int key;
        key = int'({map_cmd_set, map_cmd_tid, map_cmd_station, map_cmd_session});
        check(!ppdu_live, "session command while a PPDU is live");
        check(cmd_pending, "session command without cmd_pending");
        check(bank_cmd_valid == BANKS'(1) << map_cmd_session[7:6], "bank select");
        check(bank_cmd_setup == map_cmd_set && bank_cmd_row == map_cmd_session[5:0] &&
              bank_cmd_tid == {1'b0, map_cmd_tid}, "bank command fields");
        if (map_cmd_set && param_known) begin
          check(bank_cmd_start == param_start && bank_cmd_size_m1 == param_size_m1, "setup parameters");
        end
        if (runs.exists(key)) begin
          runs[key]++;
        end else begin
          runs[key] = 1;
        end
        check(runs[key] == 1, $sformatf("session command %h ran %0d times", key, runs[key]));
      end

      // Valid is held until done and dropped on the edge after it
      check(!(map_done_last && map_cmd_valid), "map valid held after done");
      check((bank_done_last & bank_cmd_valid) == '0, "bank valid held after done");
      check(!(map_busy && !map_cmd_valid), "map valid dropped before done");
      check((bank_busy & ~bank_cmd_valid) == '0, "bank valid dropped before done");

      if (ap_addr != ap_last || duration != duration_last) begin
        check(!ppdu_live, "AP address or duration changed while a PPDU is live");
        check(pending_last, "AP address or duration changed without cmd_pending");
      end

      // Acknowledge only when ready, with read data held while it is high
      if (x_ack && !x_ack_last) begin
        check(core_ready, "x_ack before core_ready");
      end
      if (x_ack && x_ack_last) begin
        check(x_rdata == x_rdata_last, "x_rdata changed under x_ack");
      end
    end

    if (core_rst_n && core_reset_age == 2) begin
      check(ap_addr == '0 && duration == '0, "AP address and duration not cleared by reset");
    end

    if (core_reset_held >= 2) begin
      check(!x_ack && !cmd_pending && !core_ready && !map_cmd_valid && bank_cmd_valid == '0,
            "core outputs during reset");
    end

    map_valid_last <= map_cmd_valid;
    map_done_last <= map_cmd_done;
    bank_done_last <= bank_cmd_done;
    ap_last <= ap_addr;
    duration_last <= duration;
    pending_last <= cmd_pending;
    x_ack_last <= x_ack;
    x_rdata_last <= x_rdata;
  end

  // Port-side monitors
  logic x_req_last = 1'b0;
  logic [40:0] x_hold_last;
  int reg_reset_age = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_age <= reg_reset_age + 1;
      if (reg_reset_age >= 2) begin
        check(!reg_ack && !x_req, "port outputs during reset");
      end
    end else begin
      reg_reset_age <= 0;
    end
    if (x_req && x_req_last) begin
      check({x_write, x_addr, x_wdata} == x_hold_last, "x_* changed under x_req");
    end
    if (x_req && !x_req_last) begin
      check(!x_ack, "x_req raised while x_ack is high");
    end
    x_req_last <= x_req;
    x_hold_last <= {x_write, x_addr, x_wdata};
  end

  // Host: one four-phase access at a time, reset together with reg_rst_n
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQ,
    HOST_LOW
  } host_t;

  host_t host = HOST_IDLE;
  bit traffic_on = 1'b0;
  int host_gap = 0;
  int access_epoch;
  realtime access_start;
  int accesses = 0;
  int reg_reset_request = 0;
  bit access_at_release = 1'b0;
  int requests = 0;
  realtime ready_changed = 0;
  logic ready_seen = 1'b0;
  logic directed_valid = 1'b0;
  logic directed_write;
  logic [7:0] directed_addr;
  logic [31:0] directed_wdata;
  logic [31:0] directed_rdata;

  always @(posedge core_clk) begin
    if (core_ready != ready_seen) begin
      ready_seen <= core_ready;
      ready_changed <= $realtime;
    end
  end

  task automatic choose_access(output logic write, output logic [7:0] addr, output logic [31:0] wdata);
    int pick;
    pick = $urandom_range(99);
    write = 1'b0;
    wdata = $urandom;
    if (pick < 6) begin
      addr = REG_STATUS;
    end else if (pick < 10) begin
      addr = REG_ID;
    end else if (pick < 30) begin
      addr = pick < 20 ? 8'h20 + 8'($urandom_range(3)) : 8'h40 + 8'($urandom_range(35));
    end else if (pick < 40) begin
      addr = 8'($urandom_range(9, 2));
    end else if (pick < 55) begin
      write = 1'b1;
      addr = 8'($urandom_range(6, 4));
    end else if (pick < 62) begin
      write = 1'b1;
      addr = REG_SESSION_PARAM;
    end else if (pick < 90) begin
      write = 1'b1;
      addr = REG_SESSION_CMD;
      requests++;
      wdata[15:8] = 8'(requests);
      wdata[19:16] = 4'(requests / 256) ^ ($urandom_range(9) == 0 ? 4'h8 : 4'h0);
      wdata[25:24] = $urandom_range(9) == 0 ? 2'($urandom) : ($urandom_range(1) == 0 ? OP_SETUP : OP_TEARDOWN);
    end else begin
      write = 1'b1;
      addr = 8'($urandom);
    end
  endtask

  task automatic check_response(logic write, logic [7:0] addr, logic [31:0] wdata, logic [31:0] rdata);
    bit loose;
    loose = access_epoch != core_epoch;
    if (!write) begin
      if (addr == REG_STATUS) begin
        check(rdata[31:1] == '0, "STATUS upper bits");
        if ($realtime - ready_changed > 40.0) begin
          check(rdata[0] == ready_seen, $sformatf("STATUS reads %0d", rdata[0]));
        end
      end else if (addr == REG_ID) begin
        check(rdata == ID_VALUE, $sformatf("ID reads %h", rdata));
      end else if (!loose) begin
        case (addr)
          REG_AP_ADDR_LO: check(rdata == ap_addr[31:0], "AP_ADDR_LO read");
          REG_AP_ADDR_HI: check(rdata == {16'd0, ap_addr[47:32]}, "AP_ADDR_HI read");
          REG_DURATION: check(rdata == {16'd0, duration}, "DURATION read");
          REG_SESSION_PARAM: begin
            if (param_known) begin
              check(rdata == {8'd0, param_size_m1, 4'd0, param_start}, "SESSION_PARAM read");
            end
          end
          default: begin
            check(rdata == (addr >= 8'h20 ? counter_value(addr) : 32'd0),
                  $sformatf("read 0x%02h gave %h", addr, rdata));
          end
        endcase
      end
    end else begin
      case (addr)
        REG_AP_ADDR_LO: check(loose || ap_addr[31:0] == wdata, "AP_ADDR_LO write not applied");
        REG_AP_ADDR_HI: check(loose || ap_addr[47:32] == wdata[15:0], "AP_ADDR_HI write not applied");
        REG_DURATION: check(loose || duration == wdata[15:0], "DURATION write not applied");
        REG_SESSION_PARAM: begin
          param_known = !loose;
          param_start = wdata[11:0];
          param_size_m1 = wdata[23:16];
        end
        REG_SESSION_CMD: begin
          if (!loose) begin
            if ((wdata[25:24] == OP_SETUP || wdata[25:24] == OP_TEARDOWN) && !wdata[19]) begin
              check(runs.exists(session_key(wdata)) && runs[session_key(wdata)] == 1,
                    $sformatf("session command %h acknowledged without running once", wdata));
            end else begin
              check(!runs.exists(session_key(wdata)), "ignored session command ran");
            end
          end
        end
        default: begin
        end
      endcase
    end
    accesses++;
  endtask

  task automatic start_access();
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
    if (directed_valid) begin
      write = directed_write;
      addr = directed_addr;
      wdata = directed_wdata;
    end else begin
      choose_access(write, addr, wdata);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    access_epoch = core_epoch;
    access_start = $realtime;
    host = HOST_REQ;
  endtask

  always @(negedge reg_clk) begin
    if (reg_reset_request > 0) begin
      if (host == HOST_REQ && reg_write && reg_addr == REG_SESSION_PARAM) begin
        param_known = 1'b0;
      end
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      host = HOST_IDLE;
      host_gap = 0;
      reg_reset_request--;
    end else if (!reg_rst_n) begin
      reg_rst_n = 1'b1;
      // The first cycle after the reset, if asked
      if (access_at_release && traffic_on) begin
        start_access();
      end
    end else begin
      case (host)
        HOST_IDLE: begin
          if (host_gap > 0) begin
            host_gap--;
          end else if (traffic_on || directed_valid) begin
            start_access();
          end
        end
        HOST_REQ: begin
          if (reg_ack) begin
            check_response(reg_write, reg_addr, reg_wdata, reg_rdata);
            if (directed_valid) begin
              directed_rdata = reg_rdata;
              directed_valid = 1'b0;
            end
            reg_req = 1'b0;
            host = HOST_LOW;
          end else if ($realtime - access_start >= 20000.0) begin
            check(1'b0, $sformatf("access to 0x%02h timed out", reg_addr));
            access_start = $realtime;
          end
        end
        default: begin
          if (!reg_ack) begin
            host = HOST_IDLE;
            host_gap = $urandom_range(3);
          end
        end
      endcase
    end
  end

  // Core reset, driven on core_clk
  int core_reset_request = 0;

  always @(negedge core_clk) begin
    if (core_reset_request > 0) begin
      if (core_rst_n) begin
        core_epoch++;
        param_start = '0;
        param_size_m1 = '0;
        param_known = 1'b1;
      end
      core_rst_n = 1'b0;
      core_reset_request--;
    end else begin
      core_rst_n = 1'b1;
    end
  end

  // Reset injection in each phase of the hand-shake
  function automatic bit phase_reached(int phase);
    case (phase)
      0: return host == HOST_REQ && reg_req && !x_req && !reg_ack;
      1: return x_req && !x_ack && !cmd_pending && !map_cmd_valid;
      2: return cmd_pending && !map_cmd_valid && bank_cmd_valid == '0;
      3: return map_cmd_valid;
      4: return x_ack && !reg_ack;
      5: return reg_ack;
      default: return !x_req && x_ack;
    endcase
  endfunction

  string phase_names [7] = '{"host request", "x_req up", "command pending", "command running",
                             "x_ack up", "reg_ack up", "closing"};

  task automatic inject(bit core_side, int phase);
    realtime started;
    started = $realtime;
    while (!(phase_reached(phase) && reg_rst_n && core_rst_n && core_ready) &&
           $realtime - started < 40000.0) begin
      @(negedge core_clk);
    end
    check(phase_reached(phase), $sformatf("%s reset: phase '%s' never reached",
                                          core_side ? "core" : "port", phase_names[phase]));
    repeat ($urandom_range(2)) @(negedge core_clk);
    access_at_release = $urandom_range(1) == 1;
    if (core_side) begin
      core_reset_request = $urandom_range(8, 1);
    end else begin
      reg_reset_request = $urandom_range(4, 1);
    end
    repeat (12) @(negedge core_clk);
    while (!reg_rst_n || !core_rst_n) begin
      @(negedge core_clk);
    end
    repeat ($urandom_range(400, 100)) @(negedge core_clk);
  endtask

  task automatic directed(logic write, logic [7:0] addr, logic [31:0] wdata);
    while (host != HOST_IDLE || host_gap > 0) begin
      @(negedge reg_clk);
    end
    directed_write = write;
    directed_addr = addr;
    directed_wdata = wdata;
    directed_valid = 1'b1;
    while (directed_valid) begin
      @(negedge reg_clk);
    end
  endtask

  // A hung test fails rather than running on
  initial begin
    #5ms;
    check(1'b0, "timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    core_reset_request = 6;
    reg_reset_request = 3;

    // Reads wait for the core clear, STATUS answers at once
    repeat (10) @(negedge reg_clk);
    directed(1'b0, REG_STATUS, '0);
    check(directed_rdata == 32'd0, "STATUS before ready");
    directed(1'b0, REG_ID, '0);
    directed(1'b0, REG_DURATION, '0);
    check(core_ready, "core access acknowledged before ready");
    repeat (10) @(negedge reg_clk);
    directed(1'b0, REG_STATUS, '0);
    check(directed_rdata == 32'd1, "STATUS after ready");

    // Every register written and read back
    directed(1'b1, REG_AP_ADDR_LO, 32'h4433_2211);
    directed(1'b1, REG_AP_ADDR_HI, 32'hFFFF_6655);
    directed(1'b1, REG_DURATION, 32'h1234_ABCD);
    directed(1'b1, REG_SESSION_PARAM, 32'hFF5A_FABC);
    check(ap_addr == 48'h6655_4433_2211 && duration == 16'hABCD, "AP address and duration");
    directed(1'b0, REG_AP_ADDR_LO, '0);
    check(directed_rdata == 32'h4433_2211, "AP_ADDR_LO");
    directed(1'b0, REG_AP_ADDR_HI, '0);
    check(directed_rdata == 32'h0000_6655, "AP_ADDR_HI");
    directed(1'b0, REG_DURATION, '0);
    check(directed_rdata == 32'h0000_ABCD, "DURATION");
    directed(1'b0, REG_SESSION_PARAM, '0);
    check(directed_rdata == 32'h005A_0ABC, "SESSION_PARAM");
    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd3, 8'd200, 8'd255});
    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_TEARDOWN, 4'd0, 4'd3, 8'd200, 8'd255});
    directed(1'b0, REG_SESSION_CMD, '0);
    check(directed_rdata == 32'd0, "SESSION_CMD reads 0");
    directed(1'b0, 8'h03, '0);
    check(directed_rdata == 32'd0, "unmapped read");
    directed(1'b0, 8'h61, '0);
    check(directed_rdata == counter_value(8'h61), "counter read");

    // Random traffic with PPDUs holding commands back
    traffic_on = 1'b1;
    #40us;

    // Each reset alone in each phase, sometimes with an access in the first cycle after it
    for (int round = 0; round < 5; round++) begin
      for (int phase = 0; phase < 7; phase++) begin
        if (PORT_RESETS) begin
          inject(1'b0, phase);
        end
        inject(1'b1, phase);
      end
    end

    // Both clocks quiet down, then a last pass over the registers
    traffic_on = 1'b0;
    #2us;
    directed(1'b1, REG_DURATION, 32'h0000_0777);
    directed(1'b0, REG_DURATION, '0);
    check(directed_rdata == 32'h0000_0777, "DURATION after the resets");
    directed(1'b0, REG_ID, '0);
    directed(1'b0, REG_STATUS, '0);
    check(directed_rdata == 32'd1, "STATUS after the resets");

    $display("bas_reg_port and bas_cmd, core_clk %0.4f ns: %0d accesses, %0d PPDUs, %0d core resets",
             CORE_PERIOD, accesses, ppdus, core_epoch);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
