// Bosham-BAS receive block-ack scoreboard, top level

module bosham_bas
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic [LANES-1:0] lane_tvalid,
  output logic [LANES-1:0] lane_tready,
  input  logic [32*LANES-1:0] lane_tdata,
  input  logic [4*LANES-1:0] lane_tkeep,
  input  logic [LANES-1:0] lane_tlast,

  input  logic ul_valid,
  output logic ul_ready,
  input  logic [3:0] ul_lane,
  input  logic [10:0] ul_aid,
  input  logic [7:0] ul_station,
  input  logic [47:0] ul_ta,
  input  logic ul_last,

  output logic ba_tvalid,
  input  logic ba_tready,
  output logic [63:0] ba_tdata,
  output logic [7:0] ba_tkeep,
  output logic ba_tlast,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // User list to lanes
  logic [LANES-1:0] entry_valid;
  logic [LANES-1:0] entry_tag;
  logic [8*LANES-1:0] entry_station;
  logic [48*LANES-1:0] entry_ta;
  logic [LANES-1:0] entry_start_ok;
  logic [LANES-1:0] lane_started;
  logic [LANES-1:0] lane_released;

  // PPDU being assembled
  logic cur_tag;
  logic cur_list_valid;
  logic [LANES-1:0] cur_listed;
  logic [11*LANES-1:0] cur_aid;
  logic [LANES-1:0] cur_done;
  logic [LANES-1:0] cur_pending;
  logic [8*LANES-1:0] cur_touch_mask;
  logic [64*LANES-1:0] cur_touch_session;
  logic rows_done;
  logic frame_done;
  logic ppdu_active;

  // Map lookups
  logic [LANES-1:0] lookup_req;
  logic [8*LANES-1:0] lookup_station;
  logic [3*LANES-1:0] lookup_tid;
  logic [LANES-1:0] lookup_done;
  logic [LANES-1:0] lookup_hit;
  logic [8*LANES-1:0] lookup_session;

  // Lane records
  logic [LANES-1:0] rec_valid;
  logic [LANES-1:0] rec_tag;
  logic [8*LANES-1:0] rec_session;
  logic [12*LANES-1:0] rec_sn;
  logic [LANES-1:0] rec_pop;
  logic [LANES-1:0] lane_idle;

  // Crossbar to banks
  logic [BANKS-1:0] bank_in_valid;
  logic [BANKS-1:0] bank_in_ready;
  logic [6*BANKS-1:0] bank_in_row;
  logic [12*BANKS-1:0] bank_in_sn;
  logic [4*BANKS-1:0] bank_in_lane;
  logic [BANKS-1:0] bank_retire;
  logic [4*BANKS-1:0] bank_retire_lane;

  // Assembler reads
  logic [BANKS-1:0] bank_rd_req;
  logic [6*BANKS-1:0] bank_rd_row;
  logic [BANKS-1:0] bank_rd_grant;
  logic [BANKS-1:0] bank_rd_valid;
  logic [12*BANKS-1:0] bank_rd_start;
  logic [8*BANKS-1:0] bank_rd_size_m1;
  logic [4*BANKS-1:0] bank_rd_tid;
  logic [256*BANKS-1:0] bank_rd_bitmap;

  // Commands
  logic cmd_pending;
  logic core_ready;
  logic map_ready;
  logic [BANKS-1:0] bank_ready;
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
  logic [47:0] ap_addr;
  logic [15:0] duration;

  // Register port crossing
  logic x_req;
  logic x_write;
  logic [7:0] x_addr;
  logic [31:0] x_wdata;
  logic x_ack;
  logic [31:0] x_rdata;
  logic [7:0] counter_addr;
  logic [31:0] counter_rdata;

  // Events
  logic [LANES-1:0] ev_mpdu;
  logic [LANES-1:0] ev_delimiter_error;
  logic [LANES-1:0] ev_fcs_error;
  logic [LANES-1:0] ev_ta_mismatch;
  logic [LANES-1:0] ev_no_session;
  logic [BANKS-1:0] ev_behind_window;
  logic [BANKS-1:0] ev_bank_no_session;
  logic ev_ppdu;
  logic ev_frame;

  // Map SRAM pins
  logic map_a_ce;
  logic map_a_we;
  logic [7:0] map_a_addr;
  logic [63:0] map_a_wdata;
  logic [63:0] map_a_rdata;
  logic map_b_ce;
  logic map_b_we;
  logic [7:0] map_b_addr;
  logic [63:0] map_b_wdata;
  logic [63:0] map_b_rdata;

  // User list
  bas_user_list #(
    .LANES(LANES)
  ) u_user_list (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .ul_lane(ul_lane),
    .ul_aid(ul_aid),
    .ul_station(ul_station),
    .ul_ta(ul_ta),
    .ul_last(ul_last),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_station(entry_station),
    .entry_ta(entry_ta),
    .entry_start_ok(entry_start_ok),
    .lane_started(lane_started),
    .lane_released(lane_released),
    .cmd_pending(cmd_pending),
    .ppdu_active(ppdu_active),
    .cur_tag(cur_tag),
    .cur_list_valid(cur_list_valid),
    .cur_listed(cur_listed),
    .cur_aid(cur_aid),
    .rows_done(rows_done),
    .frame_done(frame_done),
    .ev_ppdu(ev_ppdu)
  );

  // Receive lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    bas_lane_rx u_rx (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .s_tvalid(lane_tvalid[lane]),
      .s_tready(lane_tready[lane]),
      .s_tdata(lane_tdata[32*lane +: 32]),
      .s_tkeep(lane_tkeep[4*lane +: 4]),
      .s_tlast(lane_tlast[lane]),
      .entry_valid(entry_valid[lane]),
      .entry_tag(entry_tag[lane]),
      .entry_station(entry_station[8*lane +: 8]),
      .entry_ta(entry_ta[48*lane +: 48]),
      .entry_start_ok(entry_start_ok[lane]),
      .lane_started(lane_started[lane]),
      .lane_released(lane_released[lane]),
      .lookup_req(lookup_req[lane]),
      .lookup_station(lookup_station[8*lane +: 8]),
      .lookup_tid(lookup_tid[3*lane +: 3]),
      .lookup_done(lookup_done[lane]),
      .lookup_hit(lookup_hit[lane]),
      .lookup_session(lookup_session[8*lane +: 8]),
      .rec_valid(rec_valid[lane]),
      .rec_tag(rec_tag[lane]),
      .rec_session(rec_session[8*lane +: 8]),
      .rec_sn(rec_sn[12*lane +: 12]),
      .rec_pop(rec_pop[lane]),
      .cur_tag(cur_tag),
      .rows_done(rows_done),
      .cur_done(cur_done[lane]),
      .cur_pending(cur_pending[lane]),
      .cur_touch_mask(cur_touch_mask[8*lane +: 8]),
      .cur_touch_session(cur_touch_session[64*lane +: 64]),
      .ev_mpdu(ev_mpdu[lane]),
      .ev_delimiter_error(ev_delimiter_error[lane]),
      .ev_fcs_error(ev_fcs_error[lane]),
      .ev_ta_mismatch(ev_ta_mismatch[lane]),
      .ev_no_session(ev_no_session[lane])
    );
  end

  // Station/TID map
  bas_map #(
    .LANES(LANES)
  ) u_map (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lookup_req(lookup_req),
    .lookup_station(lookup_station),
    .lookup_tid(lookup_tid),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_session(lookup_session),
    .cmd_valid(map_cmd_valid),
    .cmd_set(map_cmd_set),
    .cmd_station(map_cmd_station),
    .cmd_tid(map_cmd_tid),
    .cmd_session(map_cmd_session),
    .cmd_done(map_cmd_done),
    .ready(map_ready),
    .a_ce(map_a_ce),
    .a_we(map_a_we),
    .a_addr(map_a_addr),
    .a_wdata(map_a_wdata),
    .a_rdata(map_a_rdata),
    .b_ce(map_b_ce),
    .b_we(map_b_we),
    .b_addr(map_b_addr),
    .b_wdata(map_b_wdata),
    .b_rdata(map_b_rdata)
  );

  bas_sram_256x64 u_map_a (
    .clk(core_clk),
    .ce(map_a_ce),
    .we(map_a_we),
    .addr(map_a_addr),
    .wdata(map_a_wdata),
    .rdata(map_a_rdata)
  );

  bas_sram_256x64 u_map_b (
    .clk(core_clk),
    .ce(map_b_ce),
    .we(map_b_we),
    .addr(map_b_addr),
    .wdata(map_b_wdata),
    .rdata(map_b_rdata)
  );

  // Crossbar
  bas_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cur_tag(cur_tag),
    .rec_valid(rec_valid),
    .rec_tag(rec_tag),
    .rec_session(rec_session),
    .rec_sn(rec_sn),
    .rec_pop(rec_pop),
    .lane_idle(lane_idle),
    .bank_valid(bank_in_valid),
    .bank_ready(bank_in_ready),
    .bank_row(bank_in_row),
    .bank_sn(bank_in_sn),
    .bank_lane(bank_in_lane),
    .bank_retire(bank_retire),
    .bank_retire_lane(bank_retire_lane)
  );

  // Scoreboard banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    logic win_ce;
    logic win_we;
    logic [5:0] win_addr;
    logic [27:0] win_wdata;
    logic [27:0] win_rdata;
    logic bmp_ce;
    logic bmp_we;
    logic [5:0] bmp_addr;
    logic [255:0] bmp_wdata;
    logic [255:0] bmp_rdata;

    bas_bank u_pipe (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(bank_in_valid[bank]),
      .in_ready(bank_in_ready[bank]),
      .in_row(bank_in_row[6*bank +: 6]),
      .in_sn(bank_in_sn[12*bank +: 12]),
      .in_lane(bank_in_lane[4*bank +: 4]),
      .retire(bank_retire[bank]),
      .retire_lane(bank_retire_lane[4*bank +: 4]),
      .ev_behind_window(ev_behind_window[bank]),
      .ev_no_session(ev_bank_no_session[bank]),
      .rd_req(bank_rd_req[bank]),
      .rd_row(bank_rd_row[6*bank +: 6]),
      .rd_grant(bank_rd_grant[bank]),
      .rd_valid(bank_rd_valid[bank]),
      .rd_start(bank_rd_start[12*bank +: 12]),
      .rd_size_m1(bank_rd_size_m1[8*bank +: 8]),
      .rd_tid(bank_rd_tid[4*bank +: 4]),
      .rd_bitmap(bank_rd_bitmap[256*bank +: 256]),
      .cmd_valid(bank_cmd_valid[bank]),
      .cmd_setup(bank_cmd_setup),
      .cmd_row(bank_cmd_row),
      .cmd_start(bank_cmd_start),
      .cmd_size_m1(bank_cmd_size_m1),
      .cmd_tid(bank_cmd_tid),
      .cmd_done(bank_cmd_done[bank]),
      .ready(bank_ready[bank]),
      .win_ce(win_ce),
      .win_we(win_we),
      .win_addr(win_addr),
      .win_wdata(win_wdata),
      .win_rdata(win_rdata),
      .bmp_ce(bmp_ce),
      .bmp_we(bmp_we),
      .bmp_addr(bmp_addr),
      .bmp_wdata(bmp_wdata),
      .bmp_rdata(bmp_rdata)
    );

    bas_sram_64x28 u_window (
      .clk(core_clk),
      .ce(win_ce),
      .we(win_we),
      .addr(win_addr),
      .wdata(win_wdata),
      .rdata(win_rdata)
    );

    bas_sram_64x256 u_bitmap (
      .clk(core_clk),
      .ce(bmp_ce),
      .we(bmp_we),
      .addr(bmp_addr),
      .wdata(bmp_wdata),
      .rdata(bmp_rdata)
    );
  end

  // Block-ack assembler
  bas_ba_asm #(
    .LANES(LANES)
  ) u_ba_asm (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cur_list_valid(cur_list_valid),
    .cur_listed(cur_listed),
    .cur_aid(cur_aid),
    .cur_done(cur_done),
    .cur_pending(cur_pending),
    .cur_touch_mask(cur_touch_mask),
    .cur_touch_session(cur_touch_session),
    .lane_idle(lane_idle),
    .ap_addr(ap_addr),
    .duration(duration),
    .rd_req(bank_rd_req),
    .rd_row(bank_rd_row),
    .rd_grant(bank_rd_grant),
    .rd_valid(bank_rd_valid),
    .rd_start(bank_rd_start),
    .rd_size_m1(bank_rd_size_m1),
    .rd_tid(bank_rd_tid),
    .rd_bitmap(bank_rd_bitmap),
    .rows_done(rows_done),
    .frame_done(frame_done),
    .ev_frame(ev_frame),
    .ba_tvalid(ba_tvalid),
    .ba_tready(ba_tready),
    .ba_tdata(ba_tdata),
    .ba_tkeep(ba_tkeep),
    .ba_tlast(ba_tlast)
  );

  // Register port, reg_clk domain
  bas_reg_port #(
    .LANES(LANES)
  ) u_reg_port (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_ready(core_ready),
    .x_req(x_req),
    .x_write(x_write),
    .x_addr(x_addr),
    .x_wdata(x_wdata),
    .x_ack(x_ack),
    .x_rdata(x_rdata)
  );

  // Command engine
  bas_cmd u_cmd (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .x_req(x_req),
    .x_write(x_write),
    .x_addr(x_addr),
    .x_wdata(x_wdata),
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

  // Counters
  bas_counters #(
    .LANES(LANES)
  ) u_counters (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ev_mpdu(ev_mpdu),
    .ev_delimiter_error(ev_delimiter_error),
    .ev_fcs_error(ev_fcs_error),
    .ev_ta_mismatch(ev_ta_mismatch),
    .ev_no_session(ev_no_session),
    .ev_behind_window(ev_behind_window),
    .ev_bank_no_session(ev_bank_no_session),
    .ev_ppdu(ev_ppdu),
    .ev_frame(ev_frame),
    .rd_addr(counter_addr),
    .rd_data(counter_rdata)
  );

endmodule
