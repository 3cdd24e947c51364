// Register file, tables and idle-time SRAM access behind the SPI port.
module jrx_cfg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  output logic            active,         // a request is arriving or in its steps
  output logic            memory_step,    // a memory request follows or is driven

  input  logic            req_toggle_sync,  // through the synchronizer in the clock cluster
  input  logic [15:0]     req_addr,
  input  logic [15:0]     req_wdata,
  input  logic            req_we,
  output logic            resp_toggle,
  output logic [15:0]     resp_rdata,

  output logic            rx_enable,
  output logic            rx_enable_rise,
  output logic            strobe_hop,
  output logic [3:0]      live_mask,
  output logic            bist_start,
  output logic            busy_set_valid,
  output logic [7:0]      busy_set,

  output logic [7:0]      adc_div,
  output logic [7:0]      adc_sample_at,
  output logic [1:0]      preamble_len,
  output logic [9:0]      packet_len,
  output logic [7:0]      band_base,
  output logic [15:0]     det_threshold,
  output logic [7:0]      det_guard,
  output logic [15:0]     track_margin,
  output logic [32*7-1:0] preamble_tones,
  output logic [32*4-1:0] hop_pattern,
  output logic [16*14-1:0] tone_pairs,

  input  logic            idle,
  input  logic            overrun,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic [10:0]     bist_result,
  input  logic [15:0]     hop_cycles_last,
  input  logic [15:0]     hop_cycles_max,
  input  logic [15:0]     hop_count,
  input  logic [9:0]      fifo_level,
  input  logic [7:0]      ctx_busy,
  input  logic            drop,
  input  logic            det_missed,
  input  logic            dmd_missed,

  output logic            h0_req,
  output logic            h0_we,
  output logic [8:0]      h0_addr,
  output logic [63:0]     h0_wdata,
  input  logic [63:0]     h0_rdata,
  output logic            h1_req,
  output logic            h1_we,
  output logic [8:0]      h1_addr,
  output logic [63:0]     h1_wdata,
  input  logic [63:0]     h1_rdata,
  output logic            h2_req,
  output logic            h2_we,
  output logic [8:0]      h2_addr,
  output logic [63:0]     h2_wdata,
  input  logic [63:0]     h2_rdata,
  output logic            h3_req,
  output logic            h3_we,
  output logic [8:0]      h3_addr,
  output logic [63:0]     h3_wdata,
  input  logic [63:0]     h3_rdata,
  output logic            c_req,
  output logic            c_we,
  output logic [7:0]      c_addr,
  output logic [63:0]     c_wdata,
  input  logic [63:0]     c_rdata,
  output logic            f0_req,
  output logic            f0_we,
  output logic [8:0]      f0_addr,
  output logic [31:0]     f0_wdata,
  input  logic [31:0]     f0_rdata,
  output logic            f1_req,
  output logic            f1_we,
  output logic [8:0]      f1_addr,
  output logic [31:0]     f1_wdata,
  input  logic [31:0]     f1_rdata,
  output logic            b0_req,
  output logic            b0_we,
  output logic [8:0]      b0_addr,
  output logic [63:0]     b0_wdata,
  input  logic [63:0]     b0_rdata,
  output logic            b1_req,
  output logic            b1_we,
  output logic [8:0]      b1_addr,
  output logic [63:0]     b1_wdata,
  input  logic [63:0]     b1_rdata,
  output logic            x_req,
  output logic            x_we,
  output logic [7:0]      x_addr,
  output logic [47:0]     x_wdata,
  input  logic [47:0]     x_rdata,
  output logic            q_req,
  output logic            q_we,
  output logic [8:0]      q_addr,
  output logic [15:0]     q_wdata,
  input  logic [15:0]     q_rdata
);

  localparam logic [15:0] CHIP_ID = 16'h4A52;

  localparam logic [4:0] INDEX_ID              = 5'h00;
  localparam logic [4:0] INDEX_CTRL            = 5'h01;
  localparam logic [4:0] INDEX_STATUS          = 5'h02;
  localparam logic [4:0] INDEX_ADC_DIV         = 5'h03;
  localparam logic [4:0] INDEX_ADC_SAMPLE_AT   = 5'h04;
  localparam logic [4:0] INDEX_PREAMBLE_LEN    = 5'h05;
  localparam logic [4:0] INDEX_PACKET_LEN      = 5'h06;
  localparam logic [4:0] INDEX_BAND_BASE       = 5'h07;
  localparam logic [4:0] INDEX_DET_THRESHOLD   = 5'h08;
  localparam logic [4:0] INDEX_DET_GUARD       = 5'h09;
  localparam logic [4:0] INDEX_TRACK_MARGIN    = 5'h0A;
  localparam logic [4:0] INDEX_CTX_BUSY        = 5'h0B;
  localparam logic [4:0] INDEX_HOP_CYCLES_LAST = 5'h0C;
  localparam logic [4:0] INDEX_HOP_CYCLES_MAX  = 5'h0D;
  localparam logic [4:0] INDEX_HOP_COUNT       = 5'h0E;
  localparam logic [4:0] INDEX_DROP_COUNT      = 5'h0F;
  localparam logic [4:0] INDEX_MISSED_COUNT    = 5'h10;
  localparam logic [4:0] INDEX_BIST_RESULT     = 5'h11;
  localparam logic [4:0] INDEX_FIFO_LEVEL      = 5'h12;

  localparam int MEMORY_COUNT = 11;

  // REQUEST CROSSING
  // The toggle is synchronized in the clock cluster on the ungated clock, so
  // that a new one is seen with this unit's clock stopped. arrive then holds
  // until the unit's clock opens and toggle_seen follows, so the unit sees it
  // for one edge.
  logic toggle_seen;
  logic arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= req_toggle_sync;
    end
  end

  assign arrive = req_toggle_sync != toggle_seen;

  // HELD WORD
  // The SPI side keeps req_addr, req_wdata and req_we stable from its toggle
  // until the next completed word, at least 16 SCLK periods later. The
  // address is decoded on the way in, so that the wide read and write selects
  // come straight from flops and each drives only a few dozen loads.
  logic [3:0]  request_region;
  logic [1:0]  request_chunk;
  logic [1:0]  request_highest;
  logic [MEMORY_COUNT-1:0] request_memory;

  assign request_region = req_addr[15:12];
  assign request_chunk  = req_addr[1:0];

  always_comb begin
    request_memory = '0;
    if (request_region >= 4'd1 && request_region <= 4'd11) begin
      request_memory[request_region - 4'd1] = 1'b1;
    end
  end

  always_comb begin
    case (request_region)
      4'd6, 4'd7: request_highest = 2'd1;
      4'd10:      request_highest = 2'd2;
      4'd11:      request_highest = 2'd0;
      default:    request_highest = 2'd3;
    endcase
  end

  logic                    held_clk;
  logic [15:0]             held_wdata;
  logic                    held_we;
  logic [8:0]              held_word;
  logic [31:0]             row_select;
  logic                    group_register;
  logic                    group_preamble;
  logic                    group_hop;
  logic                    group_tone;
  logic [MEMORY_COUNT-1:0] memory_select;
  logic [3:0]              chunk_select;
  logic                    chunk_commit;   // highest chunk of the memory
  logic                    chunk_stage;    // below the highest chunk
  logic                    step3;          // table read load
  logic                    step4;          // response load

  // The response registers share this gate
  jrx_clkgate u_held_gate (.clk(clk), .en(arrive || step3 || step4), .test_en(scan_en), .gclk(held_clk));

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_wdata     <= '0;
      held_we        <= 1'b0;
      held_word      <= '0;
      row_select     <= '0;
      group_register <= 1'b0;
      group_preamble <= 1'b0;
      group_hop      <= 1'b0;
      group_tone     <= 1'b0;
      memory_select  <= '0;
      chunk_select   <= '0;
      chunk_commit   <= 1'b0;
      chunk_stage    <= 1'b0;
    end else if (arrive) begin
      held_wdata     <= req_wdata;
      held_we        <= req_we;
      held_word      <= req_addr[10:2];
      row_select     <= 32'd1 << req_addr[4:0];
      group_register <= req_addr[15:5] == 11'd0;
      group_preamble <= req_addr[15:5] == 11'd1;
      group_hop      <= req_addr[15:5] == 11'd2;
      group_tone     <= req_addr[15:4] == 12'h006;
      memory_select  <= request_memory;
      chunk_select   <= 4'd1 << request_chunk;
      chunk_commit   <= request_chunk == request_highest;
      chunk_stage    <= request_chunk < request_highest;
    end
  end

  // DECODE
  logic        step1;
  logic        access_allowed;
  logic        write_strobe;
  logic [31:0] register_written;
  logic        memory_space;
  logic        memory_access;
  logic        memory_refused;
  logic [2:0]  stage_write;

  // RX_ENABLE is checked as well, because the sequencer drops IDLE a few
  // cycles after it is set
  assign access_allowed   = idle && !bist_busy && !rx_enable;
  assign write_strobe     = step1 && held_we;
  assign register_written = {32{write_strobe && group_register}} & row_select;

  // A write below the highest chunk only stages, a write above it is dropped
  assign memory_space   = |memory_select;
  assign memory_access  = step1 && memory_space && access_allowed && (!held_we || chunk_commit);
  assign memory_refused = step1 && memory_space && !access_allowed;
  assign stage_write    = {3{write_strobe && memory_space && access_allowed && chunk_stage}} & chunk_select[2:0];

  logic write_ctrl;
  logic write_status;
  logic bist_request;
  logic bist_accept;
  logic bist_refused;

  assign write_ctrl   = register_written[INDEX_CTRL];
  assign write_status = register_written[INDEX_STATUS];
  assign bist_request = write_ctrl && held_wdata[1];
  assign bist_accept  = bist_request && access_allowed && !held_wdata[0];
  assign bist_refused = bist_request && !bist_accept;

  // CONTROL SEQUENCE
  // step1 decodes and writes, step2 holds the memory request, step4 is the
  // cycle in which read data of that request is valid.
  logic                    control_clk;
  logic                    step2;
  logic                    memory_read;
  logic [MEMORY_COUNT-1:0] memory_request;

  jrx_clkgate u_control_gate (
    .clk     (clk),
    .en      (arrive || step1 || step2 || step3 || step4),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      step1          <= 1'b0;
      step2          <= 1'b0;
      step3          <= 1'b0;
      step4          <= 1'b0;
      memory_read    <= 1'b0;
      memory_request <= '0;
      rx_enable_rise <= 1'b0;
      bist_start     <= 1'b0;
      busy_set_valid <= 1'b0;
    end else begin
      step1          <= arrive;
      step2          <= step1;
      step3          <= step2;
      step4          <= step3;
      memory_request <= memory_access ? memory_select : '0;
      rx_enable_rise <= write_ctrl && held_wdata[0] && !rx_enable;
      bist_start     <= bist_accept;
      busy_set_valid <= register_written[INDEX_CTX_BUSY] && access_allowed;
      if (step1) begin
        memory_read <= memory_access && !held_we;
      end
    end
  end

  assign busy_set = held_wdata[7:0];

  // ROOT GATE REQUESTS
  assign active      = arrive || step1 || step2 || step3 || step4;
  assign memory_step = step1 || step2;

  // MEMORY PORTS
  logic [47:0] staging;

  assign {q_req, x_req, b1_req, b0_req, f1_req, f0_req, c_req, h3_req, h2_req, h1_req, h0_req} = memory_request;

  assign h0_we = held_we;
  assign h1_we = held_we;
  assign h2_we = held_we;
  assign h3_we = held_we;
  assign c_we  = held_we;
  assign f0_we = held_we;
  assign f1_we = held_we;
  assign b0_we = held_we;
  assign b1_we = held_we;
  assign x_we  = held_we;
  assign q_we  = held_we;

  assign h0_addr = held_word;
  assign h1_addr = held_word;
  assign h2_addr = held_word;
  assign h3_addr = held_word;
  assign c_addr  = held_word[7:0];
  assign f0_addr = held_word;
  assign f1_addr = held_word;
  assign b0_addr = held_word;
  assign b1_addr = held_word;
  assign x_addr  = held_word[7:0];
  assign q_addr  = held_word;

  assign h0_wdata = {held_wdata, staging};
  assign h1_wdata = {held_wdata, staging};
  assign h2_wdata = {held_wdata, staging};
  assign h3_wdata = {held_wdata, staging};
  assign c_wdata  = {held_wdata, staging};
  assign f0_wdata = {held_wdata, staging[15:0]};
  assign f1_wdata = {held_wdata, staging[15:0]};
  assign b0_wdata = {held_wdata, staging};
  assign b1_wdata = {held_wdata, staging};
  assign x_wdata  = {held_wdata, staging[31:0]};
  assign q_wdata  = held_wdata;

  // STAGING
  // Only the chunks below the highest are stored, the highest comes straight
  // from the held word when the whole word is written.
  logic stage_clk;

  jrx_clkgate u_stage_gate (.clk(clk), .en(|stage_write), .test_en(scan_en), .gclk(stage_clk));

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      for (int part = 0; part < 3; part++) begin
        if (stage_write[part]) begin
          staging[16*part +: 16] <= held_wdata;
        end
      end
    end
  end

  // CONTROL AND CONFIGURATION REGISTERS
  // One gate for every scalar register, each with its own load enable
  logic register_clk;

  jrx_clkgate u_register_gate (
    .clk     (clk),
    .en      (write_strobe && group_register),
    .test_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable  <= 1'b0;
      strobe_hop <= 1'b0;
      live_mask  <= '0;
    end else if (write_ctrl) begin
      rx_enable  <= held_wdata[0];
      strobe_hop <= held_wdata[2];
      live_mask  <= held_wdata[7:4];
    end
  end

  // Below 12 the bit slot is too short for the ADC round trip, and an odd
  // divider would give an uneven bit clock.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_div <= 8'd60;
    end else if (register_written[INDEX_ADC_DIV]) begin
      if (held_wdata[7:0] < 8'd12) begin
        adc_div <= 8'd12;
      end else begin
        adc_div <= {held_wdata[7:1], 1'b0};
      end
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_sample_at <= 8'd32;
    end else if (register_written[INDEX_ADC_SAMPLE_AT]) begin
      adc_sample_at <= held_wdata[7:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_len <= 2'd2;
    end else if (register_written[INDEX_PREAMBLE_LEN]) begin
      preamble_len <= held_wdata[1:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_len <= 10'd144;
    end else if (register_written[INDEX_PACKET_LEN]) begin
      packet_len <= held_wdata[9:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_base <= 8'd56;
    end else if (register_written[INDEX_BAND_BASE]) begin
      band_base <= held_wdata[7:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_threshold <= 16'hFFFF;
    end else if (register_written[INDEX_DET_THRESHOLD]) begin
      det_threshold <= held_wdata;
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_guard <= 8'd8;
    end else if (register_written[INDEX_DET_GUARD]) begin
      det_guard <= held_wdata[7:0];
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_margin <= 16'd64;
    end else if (register_written[INDEX_TRACK_MARGIN]) begin
      track_margin <= held_wdata;
    end
  end

  // TABLES
  // One gate per table, rows picked by the held row select
  logic preamble_clk;
  logic hop_clk;
  logic tone_clk;

  jrx_clkgate u_preamble_gate (.clk(clk), .en(write_strobe && group_preamble), .test_en(scan_en), .gclk(preamble_clk));
  jrx_clkgate u_hop_gate      (.clk(clk), .en(write_strobe && group_hop),      .test_en(scan_en), .gclk(hop_clk));
  jrx_clkgate u_tone_gate     (.clk(clk), .en(write_strobe && group_tone),     .test_en(scan_en), .gclk(tone_clk));

  for (genvar row = 0; row < 32; row++) begin : g_preamble_row
    logic [6:0] tone;

    always_ff @(posedge preamble_clk or negedge rst_n) begin
      if (!rst_n) begin
        tone <= '0;
      end else if (row_select[row]) begin
        tone <= held_wdata[6:0];
      end
    end

    assign preamble_tones[7*row +: 7] = tone;
  end

  for (genvar row = 0; row < 32; row++) begin : g_hop_row
    logic [3:0] pair_index;

    always_ff @(posedge hop_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_index <= '0;
      end else if (row_select[row]) begin
        pair_index <= held_wdata[3:0];
      end
    end

    assign hop_pattern[4*row +: 4] = pair_index;
  end

  for (genvar row = 0; row < 16; row++) begin : g_tone_row
    logic [13:0] pair;

    always_ff @(posedge tone_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= '0;
      end else if (row_select[row]) begin
        pair <= {held_wdata[14:8], held_wdata[6:0]};
      end
    end

    assign tone_pairs[14*row +: 14] = pair;
  end

  // STATUS FLAGS AND EVENT COUNTERS
  // One gate for both. Outside their own events the next-state terms below
  // reduce to the present value, so no load enables are needed.
  logic        event_clk;
  logic        access_error;
  logic        overrun_flag;
  logic        bist_done_flag;
  logic        bist_fail;
  logic        drop_clear;
  logic        missed_clear;
  logic [15:0] drop_count;
  logic [15:0] missed_count;
  logic [16:0] drop_sum;
  logic [16:0] missed_sum;

  jrx_clkgate u_event_gate (
    .clk     (clk),
    .en      (step1 || overrun || bist_done || drop || det_missed || dmd_missed),
    .test_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error   <= 1'b0;
      overrun_flag   <= 1'b0;
      bist_done_flag <= 1'b0;
    end else begin
      access_error   <= (access_error && !(write_status && held_wdata[4])) || memory_refused || bist_refused;
      overrun_flag   <= (overrun_flag && !(write_status && held_wdata[5])) || overrun;
      bist_done_flag <= (bist_done_flag && !bist_accept) || bist_done;
    end
  end

  assign bist_fail = bist_done_flag && |bist_result;

  assign drop_clear   = register_written[INDEX_DROP_COUNT];
  assign missed_clear = register_written[INDEX_MISSED_COUNT];
  assign drop_sum     = {1'b0, drop_count} + {16'd0, drop};
  assign missed_sum   = {1'b0, missed_count} + {16'd0, det_missed} + {16'd0, dmd_missed};

  // A clear selects the new events alone after the adders, so the write
  // decode does not run through them
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count   <= '0;
      missed_count <= '0;
    end else begin
      drop_count   <= drop_clear ? {15'd0, drop} : (drop_sum[16] ? 16'hFFFF : drop_sum[15:0]);
      missed_count <= missed_clear ? {14'd0, 2'(det_missed) + 2'(dmd_missed)}
                                   : (missed_sum[16] ? 16'hFFFF : missed_sum[15:0]);
    end
  end

  // REGISTER READ
  // AND-OR over the one-hot row select, so unlisted rows read 0
  logic [15:0] register_part;
  logic [6:0]  preamble_part;
  logic [3:0]  hop_part;
  logic [13:0] tone_part;
  logic [15:0] register_rdata;

  assign register_part = ({16{row_select[INDEX_ID]}}              & CHIP_ID)
                       | ({16{row_select[INDEX_CTRL]}}            & {8'd0, live_mask, 1'b0, strobe_hop, 1'b0, rx_enable})
                       | ({16{row_select[INDEX_STATUS]}}          & {10'd0, overrun_flag, access_error, bist_fail,
                                                                     bist_done_flag, bist_busy, idle})
                       | ({16{row_select[INDEX_ADC_DIV]}}         & {8'd0, adc_div})
                       | ({16{row_select[INDEX_ADC_SAMPLE_AT]}}   & {8'd0, adc_sample_at})
                       | ({16{row_select[INDEX_PREAMBLE_LEN]}}    & {14'd0, preamble_len})
                       | ({16{row_select[INDEX_PACKET_LEN]}}      & {6'd0, packet_len})
                       | ({16{row_select[INDEX_BAND_BASE]}}       & {8'd0, band_base})
                       | ({16{row_select[INDEX_DET_THRESHOLD]}}   & det_threshold)
                       | ({16{row_select[INDEX_DET_GUARD]}}       & {8'd0, det_guard})
                       | ({16{row_select[INDEX_TRACK_MARGIN]}}    & track_margin)
                       | ({16{row_select[INDEX_CTX_BUSY]}}        & {8'd0, ctx_busy})
                       | ({16{row_select[INDEX_HOP_CYCLES_LAST]}} & hop_cycles_last)
                       | ({16{row_select[INDEX_HOP_CYCLES_MAX]}}  & hop_cycles_max)
                       | ({16{row_select[INDEX_HOP_COUNT]}}       & hop_count)
                       | ({16{row_select[INDEX_DROP_COUNT]}}      & drop_count)
                       | ({16{row_select[INDEX_MISSED_COUNT]}}    & missed_count)
                       | ({16{row_select[INDEX_BIST_RESULT]}}     & {5'd0, bist_result})
                       | ({16{row_select[INDEX_FIFO_LEVEL]}}      & {6'd0, fifo_level});

  always_comb begin
    preamble_part = '0;
    hop_part      = '0;
    tone_part     = '0;
    for (int row = 0; row < 32; row++) begin
      preamble_part |= {7{row_select[row]}} & preamble_tones[7*row +: 7];
      hop_part      |= {4{row_select[row]}} & hop_pattern[4*row +: 4];
    end
    for (int row = 0; row < 16; row++) begin
      tone_part |= {14{row_select[row]}} & tone_pairs[14*row +: 14];
    end
  end

  // The tables are read a cycle early into their own register, because
  // their select spreads over every table row. They change only by a write
  // in step 1, so the early read returns the same word.
  logic [15:0] table_rdata;

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else if (step3) begin
      table_rdata <= ({16{group_preamble}} & {9'd0, preamble_part})
                   | ({16{group_hop}}      & {12'd0, hop_part})
                   | ({16{group_tone}}     & {1'b0, tone_part[13:7], 1'b0, tone_part[6:0]});
    end
  end

  assign register_rdata = ({16{group_register}} & register_part) | table_rdata;

  // MEMORY READ
  logic [63:0] memory_word;
  logic [15:0] memory_chunk;

  always_comb begin
    memory_word = ({64{memory_select[0]}} & h0_rdata)
                | ({64{memory_select[1]}} & h1_rdata)
                | ({64{memory_select[2]}} & h2_rdata)
                | ({64{memory_select[3]}} & h3_rdata)
                | ({64{memory_select[4]}} & c_rdata)
                | ({64{memory_select[5]}} & {32'd0, f0_rdata})
                | ({64{memory_select[6]}} & {32'd0, f1_rdata})
                | ({64{memory_select[7]}} & b0_rdata)
                | ({64{memory_select[8]}} & b1_rdata)
                | ({64{memory_select[9]}} & {16'd0, x_rdata})
                | ({64{memory_select[10]}} & {48'd0, q_rdata});
  end

  always_comb begin
    memory_chunk = '0;
    for (int part = 0; part < 4; part++) begin
      memory_chunk |= {16{chunk_select[part]}} & memory_word[16*part +: 16];
    end
  end

  // RESPONSE
  // Every request is answered by copying its toggle, writes included, so the
  // SPI side can tell a finished read from a stale one. The registers load
  // in step 4 through the gate of the held word.
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_toggle <= 1'b0;
      resp_rdata  <= '0;
    end else if (step4) begin
      resp_toggle <= toggle_seen;
      resp_rdata  <= memory_read ? memory_chunk : register_rdata;
    end
  end

endmodule
