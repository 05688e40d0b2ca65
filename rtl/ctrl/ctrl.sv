// Register port, sequencer, coefficient store and flash update

module ctrl
  import sar_pkg::*;
#(
  parameter int RANGE_LOG2    = 11,
  parameter int AZ_LOG2       = 10,
  parameter int SWEEP_SAMPLES = 2500,
  parameter int SLOT_CLOCKS   = 4 * SWEEP_SAMPLES,        // sweep period in processing clocks
  parameter int START_SLOTS   = (1 << AZ_LOG2) + 4,
  parameter int FLASH_HALF    = 2,
  parameter int ADC_HALF      = 4,
  parameter logic [23:0] GOLDEN_END  = 24'h400000,
  parameter logic [23:0] UPDATE_BASE = 24'h400000,
  parameter logic [23:0] UPDATE_SIZE = 24'h400000,
  parameter int COEF_SLICE_MAX = 11,             // log2 of the most lines in a table RAM slice
  parameter int ABORT_COPIES  = 1,
  parameter int CAPTURE_COPIES = 1
) (
  input  logic               clk,            // processing clock
  input  logic               rst,

  // SPI slave from the payload computer
  input  logic               spi_sck,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  output logic               irq,

  // configuration flash, clock through USRMCLK
  output logic               flash_sck,
  output logic               flash_cs_n,
  output logic               flash_mosi,
  input  logic               flash_miso,

  // ADC control port
  output logic               adc_sclk,
  output logic               adc_csb,
  output logic               adc_sdio,
  output logic               adc_sync,

  output logic [2:0]         status_led,

  // domain reset requests
  output logic               capture_reset,  // level
  output logic               sram_reset,     // level
  output logic               eth_reset,      // level
  output logic               proc_reset_req, // pulse, handled by the reset controller

  // capture
  output logic [11:0]        window_offset,
  output logic [1:0]         trigger_tolerance,
  output logic               arm,
  output logic [1:0]         arm_block,
  input  logic               block_started,
  input  logic               sweep_seen,
  input  logic               boundary,       // arm point from capture
  input  logic               reanchored,
  input  logic               capture_fault,
  input  logic [2:0]         fault_cause,
  input  logic [1:0]         fault_block,
  input  logic               clock_ok,
  input  logic               aligned,

  // range unit
  output block_coef_t [1:0]  rvp_coef,
  output logic [1:0][1:0]    rvp_block,
  output logic [1:0]         rvp_valid,
  output logic               capture_abort,  // pulse, to the range unit
  output logic [1:0]         capture_abort_block,
  output logic [CAPTURE_COPIES-1:0]      capture_abort_copy,  // the same, one copy per range part or slice
  output logic [CAPTURE_COPIES-1:0][1:0] capture_abort_block_copy,

  // SRAM subsystem
  output logic [3:0]         cap_bank,
  output logic [3:0]         cap_accept,
  input  logic               cap_done,
  input  logic [1:0]         cap_done_block,
  output logic               pass_start,
  output logic [1:0]         pass_num,
  output logic               pass_bank,
  output logic [1:0]         pass_block,
  output logic [AZ_LOG2-1:0] wrap_line,
  output logic               pass_abort,
  input  logic               pass_done,
  input  logic               sram_ready,
  input  logic [3:0][15:0]   parity_errors,
  input  logic [1:0][7:0]      lane_edge,      // SRAM eye training, per bank and byte lane
  input  logic [1:0][7:0][6:0] lane_delay,
  input  logic [1:0][7:0][7:0] lane_width,
  input  logic [1:0][7:0][3:0] lane_latency,
  input  logic [1:0][7:0]      lane_late,
  input  logic [1:0][7:0]      lane_failed,
  input  logic [1:0][7:0]      lane_valid,
  input  logic [1:0]           train_failed,

  // engines
  output logic               engine_abort,   // pulse, to the pass engines and detection
  output logic [1:0]         engine_abort_block,
  output logic [ABORT_COPIES-1:0]      engine_abort_copy,  // the same, one copy per engine group
  output logic [ABORT_COPIES-1:0][1:0] engine_abort_block_copy,
  output block_coef_t        block_a,
  output block_coef_t        block_b,
  output block_coef_t        block_c,
  output logic               coef0_valid,    // pass 2 table A or pass 3 table C
  input  logic               coef0_ready,
  output line_coef_t         coef0_data,
  output logic               coef1_valid,    // pass 2 table B
  input  logic               coef1_ready,
  output line_coef_t         coef1_data,
  input  logic [15:0]        sat_count,

  // detection and Ethernet
  output logic [9:0]         log_offset,
  output logic [7:0]         log_gain,
  output logic [15:0]        block_number,
  output logic               event_valid,
  input  logic               event_ready,
  output logic [31:0]        event_data,
  output logic               eth_enable,
  output logic [47:0]        src_mac,
  output logic [47:0]        dst_mac,
  output logic [31:0]        src_ip,
  output logic [31:0]        dst_ip,
  output logic [15:0]        src_port,
  output logic [15:0]        dst_port,
  output logic               mdio_start,
  output logic               mdio_write,
  output logic [4:0]         mdio_phy,
  output logic [4:0]         mdio_reg,
  output logic [15:0]        mdio_wdata,
  input  logic [15:0]        mdio_rdata,
  input  logic               mdio_busy,
  output logic               phy_reset,
  input  logic [15:0]        frames_sent,
  input  logic [15:0]        lines_dropped,
  input  logic [15:0]        lines_lost,     // at domain resets, since power-up
  input  logic [15:0]        events_lost,

  // motion compensation unit
  output logic               record_valid,
  output logic [2:0]         record_index,
  output logic [31:0]        record_data,
  output logic               frame_start,
  output logic               frame_end,
  output logic [2:0]         motion_select,
  input  logic [31:0]        motion_read,
  output logic [4:0]         motion_clear,
  output logic               frame_over,
  output logic [15:0]        frame_address,
  input  logic               refuse_valid,
  output logic               refuse_ready,
  input  logic [31:0]        refuse_data,
  input  logic               record_dropped,
  output logic               slot,
  output logic [15:0]        slot_number,
  output logic               slot_armed,
  output logic               slot_compensated,
  output logic               void_valid,
  output logic [15:0]        void_number,
  input  logic               miss,
  output logic               miss_ready,
  input  logic [15:0]        miss_number,
  input  logic [AZ_LOG2-1:0] miss_sweep
);

  localparam logic [31:0] ID = 32'h5AF0_0001;
  localparam int N_A = 1 << AZ_LOG2;
  localparam int N_R = 1 << RANGE_LOG2;
  localparam int WINDOW_MIN = 16;
  localparam int WINDOW_MAX = SWEEP_SAMPLES - N_R;

  // written register addresses
  localparam logic [15:0] A_CONTROL = 16'h001, A_WINDOW = 16'h002, A_LOG = 16'h003,
                          A_IRQ_ENABLE = 16'h004, A_EVENTS = 16'h005,
                          A_SRC_MAC_LO = 16'h010, A_SRC_MAC_HI = 16'h011, A_DST_MAC_LO = 16'h012,
                          A_DST_MAC_HI = 16'h013, A_SRC_IP = 16'h014, A_DST_IP = 16'h015,
                          A_PORTS = 16'h016, A_MDIO = 16'h017, A_ADC_SPI = 16'h018,
                          A_COUNT_FAULT = 16'h020, A_COUNT_BLOCK = 16'h024,
                          A_COMMIT_RVP = 16'h030, A_COMMIT_TABLES = 16'h031,
                          A_FLASH_CMD = 16'h038, A_FLASH_ADDR = 16'h039, A_FLASH_LENGTH = 16'h03A,
                          A_FLASH_EXPECT = 16'h03B, A_MOTION_VOIDS = 16'h041;

  // register port
  logic        reg_wr, reg_rd;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        motion_limit;

  ctrl_spi_slave u_spi (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .wr_en(reg_wr), .rd_en(reg_rd), .addr(reg_addr), .wr_data(reg_wdata), .rd_data(reg_rdata),
    .frame_limit(motion_limit), .frame_start, .frame_end, .frame_over, .frame_address
  );

  // Decode the address a cycle ahead. It is set at the end of the address
  // field and steps after each word, so it has long settled when a word's
  // write arrives.
  logic       writable, window_addr, record_addr, block_clear_addr;
  logic [3:0] fault_clear_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writable    <= 1'b0;
      window_addr <= 1'b0;
      record_addr <= 1'b0;
      block_clear_addr <= 1'b0;
      fault_clear_addr <= '0;
    end else begin
      writable <= (reg_addr[15:6] == 10'h000 && reg_addr[5:0] inside
                    {[6'h01:6'h05], [6'h10:6'h18], [6'h20:6'h24], 6'h30, 6'h31, [6'h38:6'h3B]})
               || (reg_addr[15:3] == 13'h008 && reg_addr[2:0] inside {[3'd1:3'd5]})
               || (reg_addr[15:4] == 12'h010 && reg_addr[3:0] < 4'd10)
               || reg_addr[15:5] == 11'h009
               || (reg_addr[15:3] == 13'h028 && reg_addr[2:0] <= 3'd4)
               || reg_addr[15:6] == 10'h008
               || (reg_addr[15:14] == 2'b01 && 32'(reg_addr[13:2]) < 2 * N_A + N_R);
      window_addr <= reg_addr == A_WINDOW;
      record_addr <= reg_addr[15:3] == 13'h028;
      block_clear_addr <= reg_addr == A_COUNT_BLOCK;
      for (int k = 0; k < 4; k++) fault_clear_addr[k] <= reg_addr == A_COUNT_FAULT + 16'(k);
    end

  // Judge a WINDOW write a cycle late, which keeps the range compare off
  // the write enables of the other registers.
  logic        window_write, window_bad;
  logic [13:0] window_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_write <= 1'b0;
      window_bad   <= 1'b0;
      window_value <= '0;
    end else begin
      window_write <= reg_wr & window_addr;
      window_bad   <= 32'(reg_wdata[11:0]) < WINDOW_MIN || 32'(reg_wdata[11:0]) > WINDOW_MAX;
      window_value <= {reg_wdata[17:16], reg_wdata[11:0]};
    end

  // refuse writes to read-only or unmapped addresses and a window offset out of range
  wire bad_value   = window_write & window_bad;
  wire bad_address = reg_wr & ~writable;
  wire reg_refused = bad_address | bad_value;
  wire reg_take    = reg_wr & writable;

  function automatic logic wr_hit(input logic [15:0] a);
    return reg_take && reg_addr == a;
  endfunction

  // Pass record words and counter clears on from flops, because the
  // motion unit sits in its own block away from the register port.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_valid <= 1'b0;
      record_index <= '0;
      record_data  <= '0;
      motion_clear <= '0;
    end else begin
      record_valid <= reg_take && record_addr;
      record_index <= reg_addr[2:0];
      record_data  <= reg_wdata;
      for (int k = 0; k < 5; k++) motion_clear[k] <= wr_hit(A_MOTION_VOIDS + 16'(k));
    end

  // control registers
  logic [6:0]  control;
  logic [12:0] irq_enable;
  logic [23:0] flash_addr_reg, flash_length_reg;
  logic [31:0] flash_expect_reg;
  logic        adc_start, flash_start;
  logic [2:0]  flash_op;
  logic [23:0] adc_frame;

  assign capture_reset = control[1];
  assign sram_reset    = control[2];
  assign eth_reset     = control[3];
  assign eth_enable    = control[4];
  assign phy_reset     = control[5];
  assign adc_sync      = control[6];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control           <= 7'h20;
      window_offset     <= 12'd16;
      trigger_tolerance <= 2'd1;
      log_offset        <= '0;
      log_gain          <= 8'd16;
      irq_enable        <= '0;
      src_mac <= '0; dst_mac <= '0; src_ip <= '0; dst_ip <= '0; src_port <= '0; dst_port <= '0;
      mdio_wdata <= '0; mdio_reg <= '0; mdio_phy <= '0; mdio_write <= 1'b0; mdio_start <= 1'b0;
      flash_addr_reg <= '0; flash_length_reg <= '0; flash_expect_reg <= '0;
      flash_start <= 1'b0; flash_op <= '0;
      adc_start <= 1'b0; adc_frame <= '0;
      proc_reset_req <= 1'b0;
    end else begin
      mdio_start     <= 1'b0;
      proc_reset_req <= 1'b0;
      adc_start      <= 1'b0;
      flash_start    <= 1'b0;
      if (wr_hit(A_CONTROL)) begin
        control        <= reg_wdata[6:0];
        proc_reset_req <= reg_wdata[8];
      end
      if (window_write && !window_bad) begin
        window_offset     <= window_value[11:0];
        trigger_tolerance <= window_value[13:12];
      end
      if (wr_hit(A_LOG)) begin
        log_offset <= reg_wdata[9:0];
        log_gain   <= reg_wdata[23:16];
      end
      if (wr_hit(A_IRQ_ENABLE))   irq_enable           <= reg_wdata[12:0];
      if (wr_hit(A_SRC_MAC_LO))   src_mac[31:0]        <= reg_wdata;
      if (wr_hit(A_SRC_MAC_HI))   src_mac[47:32]       <= reg_wdata[15:0];
      if (wr_hit(A_DST_MAC_LO))   dst_mac[31:0]        <= reg_wdata;
      if (wr_hit(A_DST_MAC_HI))   dst_mac[47:32]       <= reg_wdata[15:0];
      if (wr_hit(A_SRC_IP))       src_ip               <= reg_wdata;
      if (wr_hit(A_DST_IP))       dst_ip               <= reg_wdata;
      if (wr_hit(A_PORTS))        {src_port, dst_port} <= reg_wdata;
      if (wr_hit(A_FLASH_ADDR))   flash_addr_reg       <= reg_wdata[23:0];
      if (wr_hit(A_FLASH_LENGTH)) flash_length_reg     <= reg_wdata[23:0];
      if (wr_hit(A_FLASH_EXPECT)) flash_expect_reg     <= reg_wdata;
      if (wr_hit(A_FLASH_CMD)) begin
        flash_op    <= reg_wdata[2:0];
        flash_start <= 1'b1;
      end
      if (wr_hit(A_MDIO)) begin
        mdio_wdata <= reg_wdata[15:0];
        mdio_reg   <= reg_wdata[20:16];
        mdio_phy   <= reg_wdata[25:21];
        mdio_write <= reg_wdata[26];
        mdio_start <= reg_wdata[31];
      end
      if (wr_hit(A_ADC_SPI)) begin
        adc_frame <= reg_wdata[23:0];
        adc_start <= 1'b1;
      end
    end

  // sequencer
  logic        rvp_fill, rvp_fill_free, tab_fill, tab_fill_free;
  logic        bind_load, bind_set, bind_done;
  logic        stream_start, stream_stop, stream_set;
  logic [15:0] capture_number, proc_number;
  logic [31:0] seq_status;
  logic        seq_event, stale_message;
  logic [31:0] seq_event_word;

  ctrl_seq #(
    .AZ_LOG2(AZ_LOG2), .SLOT_CLOCKS(SLOT_CLOCKS), .START_SLOTS(START_SLOTS),
    .ABORT_COPIES(ABORT_COPIES), .CAPTURE_COPIES(CAPTURE_COPIES)
  ) u_seq (
    .clk, .rst,
    .enable(control[0]),
    .arm, .arm_block, .boundary, .reanchored,
    .capture_fault, .fault_cause, .fault_block,
    .capture_abort, .capture_abort_block, .capture_abort_copy, .capture_abort_block_copy,
    .cap_bank, .cap_accept, .cap_done, .cap_done_block,
    .pass_start, .pass_num, .pass_bank, .pass_block, .pass_abort, .pass_done, .sram_ready,
    .engine_abort, .engine_abort_block, .engine_abort_copy, .engine_abort_block_copy,
    .commit_rvp(wr_hit(A_COMMIT_RVP)), .commit_tables(wr_hit(A_COMMIT_TABLES)),
    .commit_number(reg_wdata[15:0]), .commit_compensated(reg_wdata[16]),
    .rvp_fill, .rvp_fill_free, .rvp_valid, .rvp_block,
    .tab_fill, .tab_fill_free,
    .bind_load, .bind_set, .bind_done,
    .stream_start, .stream_stop, .stream_set,
    .capture_number, .proc_number, .seq_status,
    .event_push(seq_event), .event_word(seq_event_word), .stale_message,
    .motion_limit, .slot, .slot_number, .slot_armed, .slot_compensated, .void_valid, .void_number,
    .miss, .miss_ready, .miss_number, .miss_sweep
  );

  assign block_number = proc_number;

  // coefficient store
  logic window_refused;

  ctrl_coef #(.RANGE_LOG2(RANGE_LOG2), .AZ_LOG2(AZ_LOG2), .SLICE_MAX(COEF_SLICE_MAX)) u_coef (
    .clk, .rst,
    .wr_en(reg_take), .wr_addr(reg_addr), .wr_data(reg_wdata),
    .rvp_fill, .rvp_fill_free, .tab_fill, .tab_fill_free, .window_refused,
    .bind_load, .bind_set, .bind_done,
    .stream_start, .stream_pass(pass_num), .stream_stop,
    .rvp_coef, .block_a, .block_b, .block_c, .wrap_line,
    .coef0_valid, .coef0_ready, .coef0_data,
    .coef1_valid, .coef1_ready, .coef1_data
  );

  // flash update engine
  logic        flash_busy, flash_refused, flash_verified, flash_marked, flash_busy_last;
  logic [7:0]  flash_status;
  logic [31:0] flash_crc, page_rdata;

  ctrl_flash #(
    .HALF_CLOCKS(FLASH_HALF), .GOLDEN_END(GOLDEN_END),
    .UPDATE_BASE(UPDATE_BASE), .UPDATE_SIZE(UPDATE_SIZE)
  ) u_flash (
    .clk, .rst,
    .op_start(flash_start), .op(flash_op), .op_addr(flash_addr_reg), .op_length(flash_length_reg),
    .expect_crc(flash_expect_reg),
    .buf_wr_en(reg_take && reg_addr[15:6] == 10'h008), .buf_addr(reg_addr[5:0]),
    .buf_wr_data(reg_wdata), .buf_rd_data(page_rdata),
    .busy(flash_busy), .refused(flash_refused), .verified(flash_verified), .marked(flash_marked),
    .flash_status, .crc(flash_crc),
    .flash_sck, .flash_cs_n, .flash_mosi, .flash_miso
  );

  // ADC control port
  logic adc_busy;

  ctrl_adc_spi #(.HALF_CLOCKS(ADC_HALF)) u_adc (
    .clk, .rst, .start(adc_start), .frame(adc_frame), .busy(adc_busy),
    .adc_sclk, .adc_csb, .adc_sdio
  );

  // event queue towards the status datagram
  logic [1:0][31:0] event_queue;
  logic [1:0]       event_count;
  logic [31:0]      last_event;
  logic             event_lost;

  assign event_valid = event_count != 0;
  assign event_data  = event_queue[0];

  wire pop = event_valid && event_ready;

  // A record refusal waits for a cycle without a sequencer event.
  logic        event_push;
  logic [31:0] event_word;

  assign refuse_ready = !seq_event;
  assign event_push   = seq_event || refuse_valid;
  assign event_word   = seq_event ? seq_event_word : refuse_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_queue <= '0;
      event_count <= '0;
      last_event  <= '0;
      event_lost  <= 1'b0;
    end else begin
      event_lost <= 1'b0;
      if (pop) event_queue[0] <= event_queue[1];
      if (event_push) begin
        last_event <= event_word;
        if (event_count == 2'd2 && !pop) event_lost <= 1'b1;
        else event_queue[event_count - {1'b0, pop}] <= event_word;
      end
      event_count <= event_count + {1'b0, event_push && !(event_count == 2'd2 && !pop)} - {1'b0, pop};
    end

  // sticky events, bit k for event kind k, bits 9, 10 and 12 for kinds 8, 9 and 7
  logic [12:0] event_set;

  always_comb begin
    event_set = '0;
    if (event_push && event_word[31:28] < 4'd7) event_set[4'(event_word[30:28])] = 1'b1;
    if (event_push && event_word[31:28] == 4'd8) event_set[9] = 1'b1;
    if (event_push && event_word[31:28] == 4'd9) event_set[10] = 1'b1;
    if (event_push && event_word[31:28] == 4'd7) event_set[12] = 1'b1;
    if (flash_busy_last && !flash_busy) event_set[0] = 1'b1;
    if (event_lost || window_refused) event_set[7] = 1'b1;
    if (reg_refused) event_set[8] = 1'b1;
    if (record_dropped) event_set[11] = 1'b1;
  end

  logic [12:0] events;
  logic [16:0] refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      events          <= '0;
      refused         <= '0;
      flash_busy_last <= 1'b0;
      irq             <= 1'b0;
    end else begin
      flash_busy_last <= flash_busy;
      events <= (events & ~(wr_hit(A_EVENTS) ? reg_wdata[12:0] : 13'd0)) | event_set;
      irq    <= |(events & irq_enable);
      if (bad_address) refused <= {1'b0, reg_addr};
      else if (bad_value) refused <= {1'b1, A_WINDOW};
    end

  // counters, cleared by a write to their address
  logic [7:0][15:0] fault_count;
  logic [15:0]      void_count, stale_count;

  function automatic logic [15:0] bump(input logic [15:0] c);
    return c == 16'hFFFF ? c : c + 16'd1;
  endfunction

  // Count a fault a clock late, from local flops, because the cause comes
  // from the capture unit's processing side across the device.
  logic       fault_seen;
  logic [2:0] fault_seen_cause;

  always_ff @(posedge clk or posedge rst)
    if (rst) fault_seen <= 1'b0;
    else     fault_seen <= capture_fault;

  always_ff @(posedge clk)
    fault_seen_cause <= fault_cause;

  // Clear from the decode flops, which keeps the SPI address off the
  // incrementers.
  wire [15:0] fault_next   = bump(fault_count[fault_seen_cause]);
  wire [3:0]  fault_clear  = {4{reg_take}} & fault_clear_addr;
  wire        block_clear  = reg_take && block_clear_addr;
  wire        block_voided = seq_event && (seq_event_word[31:28] == 4'd1 || seq_event_word[31:28] == 4'd8);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fault_count <= '0;
      void_count  <= '0;
      stale_count <= '0;
    end else begin
      // a clear and a count in the same cycle leave one, one incrementer serves every cause
      for (int k = 0; k < 8; k++) begin
        if (fault_clear[k / 2]) fault_count[k] <= '0;
        if (fault_seen && fault_seen_cause == 3'(k))
          fault_count[k] <= fault_clear[k / 2] ? 16'd1 : fault_next;
      end
      void_count  <= block_clear ? 16'(block_voided)  : block_voided  ? bump(void_count)  : void_count;
      stale_count <= block_clear ? 16'(stale_message) : stale_message ? bump(stale_count) : stale_count;
    end

  // read mux in two registered levels, the address holds for the whole word
  logic [3:0][31:0] group_value;

  always_comb begin
    group_value = '0;
    case (reg_addr[3:0])
      4'h0: group_value[0] = ID;
      4'h1: group_value[0] = {25'd0, control};
      4'h2: group_value[0] = {14'd0, trigger_tolerance, 4'd0, window_offset};
      4'h3: group_value[0] = {8'd0, log_gain, 6'd0, log_offset};
      4'h4: group_value[0] = {19'd0, irq_enable};
      4'h5: group_value[0] = {19'd0, events};
      4'h6: group_value[0] = {20'd0, train_failed, tab_fill, rvp_fill, tab_fill_free, rvp_fill_free,
                              adc_busy, flash_busy, mdio_busy, sram_ready, aligned, clock_ok};
      4'h7: group_value[0] = seq_status;
      4'h8: group_value[0] = {proc_number, capture_number};
      4'h9: group_value[0] = last_event;
      4'hA: group_value[0] = {15'd0, refused};
      default: ;
    endcase
    case (reg_addr[3:0])
      4'h0: group_value[1] = src_mac[31:0];
      4'h1: group_value[1] = {16'd0, src_mac[47:32]};
      4'h2: group_value[1] = dst_mac[31:0];
      4'h3: group_value[1] = {16'd0, dst_mac[47:32]};
      4'h4: group_value[1] = src_ip;
      4'h5: group_value[1] = dst_ip;
      4'h6: group_value[1] = {src_port, dst_port};
      4'h7: group_value[1] = {mdio_busy, 15'd0, mdio_rdata};
      4'h8: group_value[1] = {adc_busy, 7'd0, adc_frame};
      default: ;
    endcase
    case (reg_addr[3:0])
      4'h0: group_value[2] = {fault_count[1], fault_count[0]};
      4'h1: group_value[2] = {fault_count[3], fault_count[2]};
      4'h2: group_value[2] = {fault_count[5], fault_count[4]};
      4'h3: group_value[2] = {fault_count[7], fault_count[6]};
      4'h4: group_value[2] = {stale_count, void_count};
      4'h5: group_value[2] = {parity_errors[1], parity_errors[0]};
      4'h6: group_value[2] = {parity_errors[3], parity_errors[2]};
      4'h7: group_value[2] = {lines_dropped, frames_sent};
      4'h8: group_value[2] = {16'd0, sat_count};
      4'h9: group_value[2] = {events_lost, lines_lost};
      default: ;
    endcase
    case (reg_addr[3:0])
      4'h8: group_value[3] = {flash_busy, flash_refused, flash_verified, flash_marked, 20'd0, flash_status};
      4'h9: group_value[3] = {8'd0, flash_addr_reg};
      4'hA: group_value[3] = {8'd0, flash_length_reg};
      4'hB: group_value[3] = flash_expect_reg;
      4'hC: group_value[3] = flash_crc;
      default: ;
    endcase
  end

  // eye training results, EYE_A0 to EYE_B7
  logic [31:0] eye_value, eye_q;

  always_comb begin
    logic       bank;
    logic [2:0] lane;
    bank      = reg_addr[3];
    lane      = reg_addr[2:0];
    eye_value = {lane_valid[bank][lane], train_failed[bank], lane_failed[bank][lane], 8'd0,
                 lane_late[bank][lane], lane_latency[bank][lane], lane_width[bank][lane],
                 lane_edge[bank][lane], lane_delay[bank][lane]};
  end

  // Motion registers, read through the unit's own registered multiplexer,
  // with MOTION_QUEUE bit 8 from the RVP buffers added here. Send the select
  // from a flop, because the unit sits in its own block away from the port.
  // The read still ends in time, because the SPI slave takes the word three
  // cycles after the address and the other groups need only two. Outside
  // 040h to 047h the select is 7, which reads 0, so the unit's word is ORed
  // into every path instead of taking a leg of its own.
  logic motion_limit_q;

  logic [3:0][31:0] group_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_q        <= '0;
      eye_q          <= '0;
      motion_select  <= 3'd7;
      motion_limit_q <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      group_q        <= group_value;
      eye_q          <= eye_value;
      motion_select  <= reg_addr[15:3] == 13'h008 ? reg_addr[2:0] : 3'd7;
      motion_limit_q <= motion_limit && reg_addr == 16'h040;
      if (reg_addr[15:6] == 10'h008)      reg_rdata <= page_rdata | motion_read;
      else if (reg_addr[15:6] == 10'h000) reg_rdata <= group_q[reg_addr[5:4]] | motion_read;
      else if (reg_addr[15:4] == 12'h005) reg_rdata <= eye_q | motion_read;
      else                                reg_rdata <= motion_read | {23'd0, motion_limit_q, 8'd0};
    end

`ifndef SYNTHESIS
  // check the counter clear decode where it is used
  always_ff @(posedge clk)
    if (reg_wr)
      assert (block_clear_addr == (reg_addr == A_COUNT_BLOCK)
              && fault_clear_addr == {reg_addr == A_COUNT_FAULT + 16'd3, reg_addr == A_COUNT_FAULT + 16'd2,
                                      reg_addr == A_COUNT_FAULT + 16'd1, reg_addr == A_COUNT_FAULT})
        else $error("ctrl: registered counter clear decode differs at a write");
`endif

  // status LEDs
  assign status_led = {clock_ok & aligned & sram_ready, |events, control[0]};

  logic unused;
  assign unused = ^{reg_rd, block_started, sweep_seen, stream_set};

endmodule
