// SRAM bank controllers and transpose scheduler

module sram_subsys
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2   = 11,
  parameter int AZ_LOG2      = 10,
  parameter int QUEUE_LOG2   = 5,   // read and write command queues
  parameter int RETURN_LOG2  = 6,   // read data queue, sets the read credits
  parameter int RUN_LEN      = 16,
  parameter int DELAY_MAX    = 16,  // longest trainable read delay
  parameter bit TURN_IDLE    = 1'b1,
  parameter int SEAM_TAPS    = 35,  // eye training, delays after a seam that add no width
  parameter int EYE_MIN_WIDTH = 60  // eye training, least width of a lane's run in taps
) (
  input  logic              clk_proc,
  input  logic              rst_proc,
  input  logic              clk_sram,
  input  logic              rst_sram,
  input  logic              arst_sram,     // raw reset request, for the banks' own synchronizers

  // capture bank writes from the range unit
  input  logic              cap_valid,
  output logic              cap_ready,
  input  cplx16_t           cap_h,
  input  cplx16_t           cap_v,
  input  tag_t              cap_tag,
  input  logic [3:0]        cap_bank,      // bank for each block tag
  input  logic [3:0]        cap_accept,    // block tag accepted, else its samples are dropped
  output logic              cap_done,      // pulse, last line of a block is in its bank
  output logic [1:0]        cap_done_block,

  // pass control
  input  logic              pass_start,    // pulse
  input  logic [1:0]        pass_num,      // 1, 2 or 3
  input  logic              pass_bank,
  input  logic [1:0]        pass_block,
  input  logic [AZ_LOG2-1:0] wrap_line,
  input  logic              pass_abort,    // pulse, stops the pass in flight
  output logic              pass_done,     // pulse, all reads returned and all writes in the bank
  output logic              sram_ready,    // SRAM domain out of reset

  // pass read data to the engines
  output logic              rd_valid,
  input  logic              rd_ready,
  output cplx16_t           rd_h,
  output cplx16_t           rd_v,
  output tag_t              rd_tag,

  // pass write data from the engines
  input  logic              wr_valid,
  output logic              wr_ready,
  input  cplx16_t           wr_h,
  input  cplx16_t           wr_v,
  input  tag_t              wr_tag,

  // status, processing domain
  output logic [3:0][15:0]  parity_errors, // bank A chip 0, A1, B0, B1
  output logic [1:0][15:0]  bank_busy_cycles,

  // eye training results per bank and byte lane, SRAM domain
  output logic [1:0][7:0]      lane_edge,     // 1 rising edge
  output logic [1:0][7:0][6:0] lane_delay,
  output logic [1:0][7:0][7:0] lane_width,    // taps
  output logic [1:0][7:0][3:0] lane_latency,
  output logic [1:0][7:0]      lane_late,
  output logic [1:0][7:0]      lane_failed,
  output logic [1:0]           train_done,
  output logic [1:0]           train_failed,

  // the same in the processing domain, 0 until a bank has trained
  output logic [1:0][7:0]      lane_edge_proc,
  output logic [1:0][7:0][6:0] lane_delay_proc,
  output logic [1:0][7:0][7:0] lane_width_proc,
  output logic [1:0][7:0][3:0] lane_latency_proc,
  output logic [1:0][7:0]      lane_late_proc,
  output logic [1:0][7:0]      lane_failed_proc,
  output logic [1:0][7:0]      lane_valid_proc,   // lane result has crossed
  output logic [1:0]           train_done_proc,
  output logic [1:0]           train_failed_proc,

  // bank A pins
  input  logic              sa_clk_ret,    // chip 0 clock returned from the board
  output logic [20:0]       sa_a,
  inout  wire  [71:0]       sa_dq,
  output logic [1:0]        sa_clk,
  output logic              sa_ce_n,
  output logic              sa_we_n,
  output logic              sa_adv,

  // bank B pins
  input  logic              sb_clk_ret,
  output logic [20:0]       sb_a,
  inout  wire  [71:0]       sb_dq,
  output logic [1:0]        sb_clk,
  output logic              sb_ce_n,
  output logic              sb_we_n,
  output logic              sb_adv
);

  localparam int LEVEL_W = QUEUE_LOG2 + 1;

  // eye training result handshake, one acknowledge per bank
  logic [1:0] result_acknowledge;

  // SRAM domain reset seen from the processing domain
  logic sram_down, sram_hold, sram_closed;

  // The banks release their own resets and train their read delays, so
  // readiness follows both of them. Each bank's ready is synchronized on
  // its own and the result is taken into one flop, because the sequencer
  // and the scheduler use the level as data in several flops, which must
  // all see it change on the same edge.
  logic [1:0] bank_ready, bank_ready_seen;

  for (genvar b = 0; b < 2; b++) begin : g_ready_sync
    sync_bit u_ready_sync (.clk(clk_proc), .rst(rst_proc), .in(bank_ready[b]), .out(bank_ready_seen[b]));
  end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) sram_down <= 1'b1;
    else          sram_down <= ~(&bank_ready_seen);

  assign sram_ready = ~sram_down;

  // Close the ports at once when a bank's ready falls, so that no port takes
  // a transfer in an SRAM reset. The closing is asynchronous and gates the
  // handshakes only. A transfer that it meets at an edge belongs to a block
  // that the reset voids. The ports open again with sram_down.
  reset_sync u_sram_hold (.clk(clk_proc), .arst(~(&bank_ready) | rst_proc), .rst(sram_hold));

  assign sram_closed = sram_hold | sram_down;

  // scheduler
  logic [1:0]            rcmd_valid, rcmd_ready;
  logic [ADDR_W-1:0]     rcmd_addr;
  logic [1:0]            wcmd_valid, wcmd_ready;
  logic [1:0][86:0]      wcmd_data;
  logic [1:0]            ret_valid, ret_ready;
  logic [1:0][65:0]      ret_data;
  logic [1:0]            cap_mark_done, pass_mark_done;

  sram_sched #(
    .RANGE_LOG2 (RANGE_LOG2),
    .AZ_LOG2    (AZ_LOG2),
    .CREDITS    (2**RETURN_LOG2)
  ) u_sched (
    .clk            (clk_proc),
    .rst            (rst_proc),
    .sram_down      (sram_down),
    .sram_closed    (sram_closed),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_h          (cap_h),
    .cap_v          (cap_v),
    .cap_tag        (cap_tag),
    .cap_bank       (cap_bank),
    .cap_accept     (cap_accept),
    .cap_done       (cap_done),
    .cap_done_block (cap_done_block),
    .pass_start     (pass_start),
    .pass_num       (pass_num),
    .pass_bank      (pass_bank),
    .pass_block     (pass_block),
    .wrap_line      (wrap_line),
    .pass_abort     (pass_abort),
    .pass_done      (pass_done),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_h           (rd_h),
    .rd_v           (rd_v),
    .rd_tag         (rd_tag),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_h           (wr_h),
    .wr_v           (wr_v),
    .parity_errors  (parity_errors),
    .rcmd_valid     (rcmd_valid),
    .rcmd_ready     (rcmd_ready),
    .rcmd_addr      (rcmd_addr),
    .wcmd_valid     (wcmd_valid),
    .wcmd_ready     (wcmd_ready),
    .wcmd_data      (wcmd_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .cap_mark_done  (cap_mark_done),
    .pass_mark_done (pass_mark_done)
  );

  // The write tag is not needed, because the scheduler counts the pass order.
  tag_t unused_wr_tag;
  assign unused_wr_tag = wr_tag;

  // pin groups of both banks
  logic [1:0][20:0] pin_a;
  logic [1:0][1:0]  pin_clk;
  logic [1:0]       pin_ce_n, pin_we_n, pin_adv;

  assign sa_a = pin_a[0];  assign sa_clk = pin_clk[0];
  assign sa_ce_n = pin_ce_n[0];  assign sa_we_n = pin_we_n[0];  assign sa_adv = pin_adv[0];
  assign sb_a = pin_a[1];  assign sb_clk = pin_clk[1];
  assign sb_ce_n = pin_ce_n[1];  assign sb_we_n = pin_we_n[1];  assign sb_adv = pin_adv[1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // command and return queues
    logic              read_valid, read_ready;
    logic [ADDR_W-1:0] read_addr;
    logic [LEVEL_W-1:0] read_level, write_level;
    logic              write_valid, write_ready;
    logic [86:0]       write_entry;
    // Each bank releases its own reset, so the reset flops sit by the bank's
    // pins instead of across the device.
    logic              bank_sync, bank_rst;
    logic [8:0]        pins_rst;
    reset_sync u_bank_rst (.clk(clk_sram), .arst(arst_sram), .rst(bank_sync));

    // Release the controller and the pad-side flops from copies that leave
    // reset on the same edge. One flop reaching both the controller and the
    // pads crossed the device in one SRAM cycle.
    reset_local #(.STAGES(2)) u_core_rst (.clk(clk_sram), .arst(arst_sram), .rst_in(bank_sync), .rst(bank_rst));

    // The pad-side flops of one bank span a long pin run, so each enable
    // group and the CE# and WE# stage take their own copy.
    for (genvar p = 0; p < 9; p++) begin : g_pins_rst
      reset_local #(.STAGES(2)) u_pins_rst (.clk(clk_sram), .arst(arst_sram), .rst_in(bank_sync), .rst(pins_rst[p]));
    end

    // processing reset seen by the bank, which flushes its reads in flight
    logic              proc_down;
    reset_sync u_proc_down (.clk(clk_sram), .arst(rst_proc), .rst(proc_down));

    logic              return_valid, return_ready;
    logic [65:0]       return_data;
    logic [1:0]        mark_done;
    logic              access;

    // levels the scheduler does not need, because it counts credits
    logic [LEVEL_W-1:0]     read_fill, write_fill;
    logic [RETURN_LOG2:0]   return_fill, return_left;
    logic                   unused_levels;
    assign unused_levels = ^{read_fill, write_fill, return_fill, return_left};

    async_fifo #(.WIDTH(ADDR_W), .DEPTH_LOG2(QUEUE_LOG2), .FAST_FLAGS(1), .LATE_LEVELS(1)) u_read_queue (
      .wr_clk (clk_proc), .wr_rst (rst_proc),
      .wr_valid (rcmd_valid[b]), .wr_ready (rcmd_ready[b]), .wr_data (rcmd_addr), .wr_level (read_fill),
      .rd_clk (clk_sram), .rd_rst (bank_rst),
      .rd_valid (read_valid), .rd_ready (read_ready), .rd_data (read_addr), .rd_level (read_level)
    );

    // A register slice between the scheduler and the write queue, because
    // the scheduler's capture target lookup and the queue's write enable
    // lie far apart. It drops what it holds while the SRAM domain is down,
    // as the queue's own reset drops the queue, and takes nothing then, as
    // the queue takes nothing in its reset.
    logic        wq_in_valid, wq_in_ready, slice_ready;
    logic [86:0] wq_in_data;

    assign wcmd_ready[b] = slice_ready & ~sram_closed;

    stream_slice #(.WIDTH(87)) u_write_slice (
      .clk (clk_proc), .rst (rst_proc),
      .in_valid (wcmd_valid[b]), .in_ready (slice_ready), .in_data (wcmd_data[b]),
      .out_valid (wq_in_valid), .out_ready (wq_in_ready), .out_data (wq_in_data),
      .abort (sram_down), .abort_block (2'd0)
    );

    async_fifo #(.WIDTH(87), .DEPTH_LOG2(QUEUE_LOG2), .FAST_FLAGS(1), .LATE_LEVELS(1)) u_write_queue (
      .wr_clk (clk_proc), .wr_rst (rst_proc),
      .wr_valid (wq_in_valid), .wr_ready (wq_in_ready), .wr_data (wq_in_data), .wr_level (write_fill),
      .rd_clk (clk_sram), .rd_rst (bank_rst),
      .rd_valid (write_valid), .rd_ready (write_ready), .rd_data (write_entry), .rd_level (write_level)
    );

    async_fifo #(.WIDTH(66), .DEPTH_LOG2(RETURN_LOG2), .FAST_FLAGS(1)) u_return_queue (
      .wr_clk (clk_sram), .wr_rst (bank_rst),
      .wr_valid (return_valid), .wr_ready (return_ready), .wr_data (return_data), .wr_level (return_fill),
      .rd_clk (clk_proc), .rd_rst (rst_proc),
      .rd_valid (ret_valid[b]), .rd_ready (ret_ready[b]), .rd_data (ret_data[b]), .rd_level (return_left)
    );

    // controller, read capture and I/O cells
    logic [ADDR_W-1:0] io_addr;
    logic              io_ce_n, io_we_n;
    logic [71:0]       io_dq_out, io_dq_tristate, io_dq_in, dq_capture;
    logic              clk_return, capture_started;
    logic [$clog2(DELAY_MAX)-1:0] read_delay;
    logic [7:0]        delay_load_n, delay_move;

    assign clk_return = (b == 0) ? sa_clk_ret : sb_clk_ret;

    sram_read_fifo #(.WIDTH(72)) u_read_fifo (
      .clk_return (clk_return), .in_data (dq_capture),
      .clk (clk_sram), .rst (bank_rst), .read_data (io_dq_in), .started (capture_started)
    );

    sram_bank #(
      .ADDR_W     (ADDR_W),
      .LEVEL_W    (LEVEL_W),
      .RUN_LEN    (RUN_LEN),
      .DELAY_MAX  (DELAY_MAX),
      .TURN_IDLE  (TURN_IDLE),
      .SEAM_TAPS  (SEAM_TAPS),
      .EYE_MIN_WIDTH (EYE_MIN_WIDTH)
    ) u_bank (
      .clk            (clk_sram),
      .rst            (bank_rst),
      .rst_enable     (pins_rst[7:0]),
      .flush          (proc_down),
      .capture_started (capture_started),
      .ready          (bank_ready[b]),
      .read_delay     (read_delay),
      .lane_edge      (lane_edge[b]),
      .lane_late      (lane_late[b]),
      .delay_load_n   (delay_load_n),
      .delay_move     (delay_move),
      .lane_delay     (lane_delay[b]),
      .lane_width     (lane_width[b]),
      .lane_latency   (lane_latency[b]),
      .lane_failed    (lane_failed[b]),
      .train_done     (train_done[b]),
      .train_failed   (train_failed[b]),
      .read_valid     (read_valid),
      .read_ready     (read_ready),
      .read_addr      (read_addr),
      .read_level     (read_level),
      .write_valid    (write_valid),
      .write_ready    (write_ready),
      .write_addr     (write_entry[84:64]),
      .write_data     (write_entry[63:0]),
      .write_mark     (write_entry[86:85]),
      .write_level    (write_level),
      .return_valid   (return_valid),
      .return_data    (return_data),
      .mark_done      (mark_done),
      .access         (access),
      .io_addr        (io_addr),
      .io_ce_n        (io_ce_n),
      .io_we_n        (io_we_n),
      .io_dq_out      (io_dq_out),
      .io_dq_tristate (io_dq_tristate),
      .io_dq_in       (io_dq_in)
    );

    if (b == 0) begin : g_pins_a
      sram_pins u_pins (
        .clk (clk_sram), .rst (pins_rst[8]), .clk_return (clk_return),
        .addr (io_addr), .ce_n (io_ce_n), .we_n (io_we_n),
        .dq_out (io_dq_out), .dq_tristate (io_dq_tristate), .dq_capture (dq_capture),
        .lane_edge (lane_edge[b]), .lane_late (lane_late[b]),
        .delay_load_n (delay_load_n), .delay_move (delay_move),
        .pin_a (pin_a[b]), .pin_dq (sa_dq), .pin_clk (pin_clk[b]),
        .pin_ce_n (pin_ce_n[b]), .pin_we_n (pin_we_n[b]), .pin_adv (pin_adv[b])
      );
    end else begin : g_pins_b
      sram_pins u_pins (
        .clk (clk_sram), .rst (pins_rst[8]), .clk_return (clk_return),
        .addr (io_addr), .ce_n (io_ce_n), .we_n (io_we_n),
        .dq_out (io_dq_out), .dq_tristate (io_dq_tristate), .dq_capture (dq_capture),
        .lane_edge (lane_edge[b]), .lane_late (lane_late[b]),
        .delay_load_n (delay_load_n), .delay_move (delay_move),
        .pin_a (pin_a[b]), .pin_dq (sb_dq), .pin_clk (pin_clk[b]),
        .pin_ce_n (pin_ce_n[b]), .pin_we_n (pin_we_n[b]), .pin_adv (pin_adv[b])
      );
    end

    // marked writes back to the scheduler
    sync_pulse u_cap_mark (
      .src_clk (clk_sram), .src_rst (bank_rst), .src_pulse (mark_done[0]),
      .dst_clk (clk_proc), .dst_rst (rst_proc), .dst_pulse (cap_mark_done[b])
    );

    sync_pulse u_pass_mark (
      .src_clk (clk_sram), .src_rst (bank_rst), .src_pulse (mark_done[1]),
      .dst_clk (clk_proc), .dst_rst (rst_proc), .dst_pulse (pass_mark_done[b])
    );

    // access count, carried across in Gray code
    logic [15:0] busy_count, busy_gray, busy_gray_sync;

    always_ff @(posedge clk_sram or posedge bank_rst)
      if (bank_rst) begin
        busy_count <= '0;
        busy_gray  <= '0;
      end else if (access) begin
        busy_count <= busy_count + 1'b1;
        busy_gray  <= (busy_count + 1'b1) ^ ((busy_count + 1'b1) >> 1);
      end

    sync_bit #(.WIDTH(16)) u_busy_sync (.clk(clk_proc), .rst(rst_proc), .in(busy_gray), .out(busy_gray_sync));

    always_comb begin
      bank_busy_cycles[b][15] = busy_gray_sync[15];
      for (int i = 14; i >= 0; i--) bank_busy_cycles[b][i] = bank_busy_cycles[b][i+1] ^ busy_gray_sync[i];
    end

    // Hand the results of the lanes one at a time to the processing domain
    // with a toggle handshake, so that each word is held while it crosses.
    // An SRAM reset starts the transfers again once training ends, and so
    // does a processing reset, whose end the bank sees through proc_down.
    localparam int RESULT_W = 3 + 1 + 7 + 8 + 4 + 1 + 1;
    logic                result_request, acknowledge_seen;
    logic [3:0]          result_lane;
    logic [RESULT_W-1:0] result_word;

    sync_bit #(.WIDTH(1)) u_acknowledge_sync (
      .clk (clk_sram), .rst (bank_rst), .in (result_acknowledge[b]), .out (acknowledge_seen)
    );

    always_ff @(posedge clk_sram or posedge bank_rst)
      if (bank_rst) begin
        result_request <= 1'b0;
        result_lane    <= '0;
        result_word    <= '0;
      end else if (proc_down) begin
        result_lane <= '0;
      end else if ((train_done[b] || train_failed[b]) && !result_lane[3] && result_request == acknowledge_seen) begin
        result_request <= ~result_request;
        result_lane    <= result_lane + 1'b1;
        result_word    <= {result_lane[2:0], lane_edge[b][result_lane[2:0]], lane_delay[b][result_lane[2:0]],
                           lane_width[b][result_lane[2:0]], lane_latency[b][result_lane[2:0]],
                           lane_late[b][result_lane[2:0]], lane_failed[b][result_lane[2:0]]};
      end

    // Clear the copies while the bank has not finished, as seen here, and
    // take each word when its request toggles.
    logic [1:0] ended_seen;
    logic       request_seen;

    sync_bit #(.WIDTH(2)) u_ended_sync (
      .clk (clk_proc), .rst (rst_proc), .in ({train_failed[b], train_done[b]}), .out (ended_seen)
    );
    sync_bit #(.WIDTH(1)) u_request_sync (
      .clk (clk_proc), .rst (rst_proc), .in (result_request), .out (request_seen)
    );

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) result_acknowledge[b] <= 1'b0;
      else          result_acknowledge[b] <= request_seen;

    // Hold the word in this domain first, so that only a synchronized
    // signal enables a register that takes data from the SRAM domain.
    logic                result_taken;
    logic [RESULT_W-1:0] result_held;

    always_ff @(posedge clk_proc or posedge rst_proc)
      if (rst_proc) result_taken <= 1'b0;
      else          result_taken <= (request_seen != result_acknowledge[b]);

    always_ff @(posedge clk_proc)
      if (request_seen != result_acknowledge[b]) result_held <= result_word;

    assign train_done_proc[b]   = ended_seen[0];
    assign train_failed_proc[b] = ended_seen[1];

    // The copies clear synchronously, so that each is a plain flop with a
    // clock enable and a clear. A processing reset clears them through
    // ended_seen, whose synchronizer it resets.
    always_ff @(posedge clk_proc)
      if (!(|ended_seen)) begin
        lane_edge_proc[b]    <= '0;
        lane_delay_proc[b]   <= '0;
        lane_width_proc[b]   <= '0;
        lane_latency_proc[b] <= '0;
        lane_late_proc[b]    <= '0;
        lane_failed_proc[b]  <= '0;
        lane_valid_proc[b]   <= '0;
      end else if (result_taken) begin
        {lane_edge_proc[b][result_held[24:22]], lane_delay_proc[b][result_held[24:22]],
         lane_width_proc[b][result_held[24:22]], lane_latency_proc[b][result_held[24:22]],
         lane_late_proc[b][result_held[24:22]], lane_failed_proc[b][result_held[24:22]]} <= result_held[21:0];
        lane_valid_proc[b][result_held[24:22]] <= 1'b1;
      end

    // the delay is visible to the testbench only
    logic unused_delay;
    assign unused_delay = ^read_delay;

`ifndef SYNTHESIS
    // The read credits must keep the return queue from filling. A word in
    // the cycle that a processing reset starts is dropped on purpose.
    always @(posedge clk_sram)
      if (return_valid && !return_ready && !proc_down && !rst_sram)
        $error("bank %0d: read data queue full", b);
`endif
  end

endmodule
