// Receiver core: units, memories and their port multiplexers.
module jrx_core #(
  parameter int HYPOTHESIS_COUNT = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       det_strobe,
  input  logic [3:0] adc_sdata,
  output logic       adc_bclk,
  output logic       adc_fsync,
  input  logic       host_clk,
  input  logic       host_rst_n,
  output logic [7:0] host_data,
  output logic       host_valid,
  input  logic       host_ready,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_clk,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int ScoreWidth = HYPOTHESIS_COUNT * 20;

  // CLOCKS AND RESETS
  logic clk_core;                        // ungated, for the host reset level synchronizer only
  logic clk_adc;
  logic clk_ppf;
  logic clk_fft;
  logic clk_pwr;
  logic clk_corr;
  logic clk_det;
  logic clk_dmd;
  logic clk_ofifo;
  logic clk_cfg;
  logic clk_mbist;
  logic clk_seq;
  logic [4:0] clk_memory;                // H, C, F, B, X and Q port A
  logic clk_spi;
  logic clk_host;
  logic clk_host_mux;
  logic rst_core_n;
  logic rst_host_n;
  logic rst_host_core_n;

  logic adc_enable;
  logic ppf_enable;
  logic fft_enable;
  logic pwr_enable;
  logic corr_enable;
  logic det_enable;
  logic dmd_enable;
  logic ofifo_enable;
  logic cfg_enable;
  logic mbist_enable;
  logic seq_enable;
  logic [4:0] memory_enable;
  logic host_select_core;
  logic host_force_core;
  logic host_core_selected;
  logic host_toggle;
  logic host_busy;
  logic host_request;
  logic req_toggle;
  logic req_toggle_sync;

  jrx_clkrst u_clkrst (
    .clk                (clk),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .host_clk           (host_clk),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .host_rst_n         (host_rst_n),
    .adc_enable         (adc_enable),
    .ppf_enable         (ppf_enable),
    .fft_enable         (fft_enable),
    .pwr_enable         (pwr_enable),
    .corr_enable        (corr_enable),
    .det_enable         (det_enable),
    .dmd_enable         (dmd_enable),
    .ofifo_enable       (ofifo_enable),
    .cfg_enable         (cfg_enable),
    .mbist_enable       (mbist_enable),
    .seq_enable         (seq_enable),
    .memory_enable      (memory_enable),
    .host_enable        (host_busy),
    .host_request       (host_request),
    .host_select_core   (host_select_core),
    .host_force_core    (host_force_core),
    .spi_toggle         (req_toggle),
    .spi_toggle_sync    (req_toggle_sync),
    .host_core_selected (host_core_selected),
    .host_toggle        (host_toggle),
    .clk_core           (clk_core),
    .clk_adc            (clk_adc),
    .clk_ppf            (clk_ppf),
    .clk_fft            (clk_fft),
    .clk_pwr            (clk_pwr),
    .clk_corr           (clk_corr),
    .clk_det            (clk_det),
    .clk_dmd            (clk_dmd),
    .clk_ofifo          (clk_ofifo),
    .clk_cfg            (clk_cfg),
    .clk_mbist          (clk_mbist),
    .clk_seq            (clk_seq),
    .clk_memory         (clk_memory),
    .clk_spi            (clk_spi),
    .clk_host           (clk_host),
    .clk_host_mux       (clk_host_mux),
    .rst_core_n         (rst_core_n),
    .rst_host_n         (rst_host_n),
    .rst_host_core_n    (rst_host_core_n)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // SPI AND REGISTERS
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        req_we;
  logic        resp_toggle;
  logic [15:0] resp_rdata;

  jrx_spi u_spi (
    .spi_sclk_g  (clk_spi),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_core_n),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_we      (req_we),
    .resp_toggle (resp_toggle),
    .resp_rdata  (resp_rdata)
  );

  logic                rx_enable;
  logic                rx_enable_rise;
  logic                rx_session;
  logic                strobe_hop;
  logic [3:0]          live_mask;
  logic                bist_start;
  logic                busy_set_valid;
  logic [7:0]          busy_set;
  logic [7:0]          adc_div;
  logic [7:0]          adc_sample_at;
  logic [1:0]          preamble_len;
  logic [9:0]          packet_len;
  logic [7:0]          band_base;
  logic [15:0]         det_threshold;
  logic [7:0]          det_guard;
  logic [15:0]         track_margin;
  logic [32*7-1:0]     preamble_tones;
  logic [32*4-1:0]     hop_pattern;
  logic [16*14-1:0]    tone_pairs;
  logic                seq_idle;
  logic                seq_busy;
  logic                overrun;
  logic                mbist_busy;
  logic                stop_req;
  logic                read_reset_pending;
  logic                mbist_done;
  logic [10:0]         mbist_fail;
  logic [15:0]         hop_cycles_last;
  logic [15:0]         hop_cycles_max;
  logic [15:0]         hop_count;
  logic [15:0]         frame_number;
  logic [9:0]          fifo_level;
  logic [9:0]          fifo_free;
  logic [7:0]          ctx_busy;
  logic                record_drop;
  logic                det_missed;
  logic                dmd_missed;

  // SPI access ports of every memory
  logic        h0_cfg_req, h1_cfg_req, h2_cfg_req, h3_cfg_req;
  logic        h0_cfg_we, h1_cfg_we, h2_cfg_we, h3_cfg_we;
  logic [8:0]  h0_cfg_addr, h1_cfg_addr, h2_cfg_addr, h3_cfg_addr;
  logic [63:0] h0_cfg_wdata, h1_cfg_wdata, h2_cfg_wdata, h3_cfg_wdata;
  logic        c_cfg_req, c_cfg_we;
  logic [7:0]  c_cfg_addr;
  logic [63:0] c_cfg_wdata;
  logic        f0_cfg_req, f1_cfg_req, f0_cfg_we, f1_cfg_we;
  logic [8:0]  f0_cfg_addr, f1_cfg_addr;
  logic [31:0] f0_cfg_wdata, f1_cfg_wdata;
  logic        b0_cfg_req, b1_cfg_req, b0_cfg_we, b1_cfg_we;
  logic [8:0]  b0_cfg_addr, b1_cfg_addr;
  logic [63:0] b0_cfg_wdata, b1_cfg_wdata;
  logic        x_cfg_req, x_cfg_we;
  logic [7:0]  x_cfg_addr;
  logic [47:0] x_cfg_wdata;
  logic        q_cfg_req, q_cfg_we;
  logic [8:0]  q_cfg_addr;
  logic [15:0] q_cfg_wdata;

  // memory read registers
  logic [63:0] h0_rdata, h1_rdata, h2_rdata, h3_rdata;
  logic [63:0] c_rdata;
  logic [31:0] f0_rdata, f1_rdata;
  logic [63:0] b0_rdata, b1_rdata;
  logic [47:0] x_rdata;
  logic [15:0] qa_rdata;
  logic [15:0] qb_rdata;

  logic cfg_active;
  logic cfg_memory_step;

  jrx_cfg u_cfg (
    .clk             (clk_cfg),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .active          (cfg_active),
    .memory_step     (cfg_memory_step),
    .req_toggle_sync (req_toggle_sync),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_we          (req_we),
    .resp_toggle     (resp_toggle),
    .resp_rdata      (resp_rdata),
    .rx_enable       (rx_enable),
    .rx_enable_rise  (),
    .strobe_hop      (strobe_hop),
    .live_mask       (live_mask),
    .bist_start      (bist_start),
    .busy_set_valid  (busy_set_valid),
    .busy_set        (busy_set),
    .adc_div         (adc_div),
    .adc_sample_at   (adc_sample_at),
    .preamble_len    (preamble_len),
    .packet_len      (packet_len),
    .band_base       (band_base),
    .det_threshold   (det_threshold),
    .det_guard       (det_guard),
    .track_margin    (track_margin),
    .preamble_tones  (preamble_tones),
    .hop_pattern     (hop_pattern),
    .tone_pairs      (tone_pairs),
    .idle            (seq_idle),
    .overrun         (overrun),
    .bist_busy       (mbist_busy),
    .bist_done       (mbist_done),
    .bist_result     (mbist_fail),
    .hop_cycles_last (hop_cycles_last),
    .hop_cycles_max  (hop_cycles_max),
    .hop_count       (hop_count),
    .fifo_level      (fifo_level),
    .ctx_busy        (ctx_busy),
    .drop            (record_drop),
    .det_missed      (det_missed),
    .dmd_missed      (dmd_missed),
    .h0_req (h0_cfg_req), .h0_we (h0_cfg_we), .h0_addr (h0_cfg_addr), .h0_wdata (h0_cfg_wdata), .h0_rdata (h0_rdata),
    .h1_req (h1_cfg_req), .h1_we (h1_cfg_we), .h1_addr (h1_cfg_addr), .h1_wdata (h1_cfg_wdata), .h1_rdata (h1_rdata),
    .h2_req (h2_cfg_req), .h2_we (h2_cfg_we), .h2_addr (h2_cfg_addr), .h2_wdata (h2_cfg_wdata), .h2_rdata (h2_rdata),
    .h3_req (h3_cfg_req), .h3_we (h3_cfg_we), .h3_addr (h3_cfg_addr), .h3_wdata (h3_cfg_wdata), .h3_rdata (h3_rdata),
    .c_req  (c_cfg_req),  .c_we  (c_cfg_we),  .c_addr  (c_cfg_addr),  .c_wdata  (c_cfg_wdata),  .c_rdata  (c_rdata),
    .f0_req (f0_cfg_req), .f0_we (f0_cfg_we), .f0_addr (f0_cfg_addr), .f0_wdata (f0_cfg_wdata), .f0_rdata (f0_rdata),
    .f1_req (f1_cfg_req), .f1_we (f1_cfg_we), .f1_addr (f1_cfg_addr), .f1_wdata (f1_cfg_wdata), .f1_rdata (f1_rdata),
    .b0_req (b0_cfg_req), .b0_we (b0_cfg_we), .b0_addr (b0_cfg_addr), .b0_wdata (b0_cfg_wdata), .b0_rdata (b0_rdata),
    .b1_req (b1_cfg_req), .b1_we (b1_cfg_we), .b1_addr (b1_cfg_addr), .b1_wdata (b1_cfg_wdata), .b1_rdata (b1_rdata),
    .x_req  (x_cfg_req),  .x_we  (x_cfg_we),  .x_addr  (x_cfg_addr),  .x_wdata  (x_cfg_wdata),  .x_rdata  (x_rdata),
    .q_req  (q_cfg_req),  .q_we  (q_cfg_we),  .q_addr  (q_cfg_addr),  .q_wdata  (q_cfg_wdata),  .q_rdata  (qa_rdata)
  );

  // HOP SEQUENCER
  logic hop_event;
  logic frame_contrib;
  logic ppf_start, fft_start, pwr_start, corr_start, det_start, dmd_start;
  logic ppf_done, fft_done, pwr_done, corr_done, det_done, dmd_done;
  logic ppf_request, fft_request, pwr_request, corr_request, det_request, dmd_request;
  logic detect_enable;
  logic busy_clear;
  logic hop_done;
  logic [6:0] frame_valid_count;
  logic seq_active;

  jrx_seq u_seq (
    .clk               (clk_seq),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .rx_enable         (rx_enable),
    .hop_event         (hop_event),
    .preamble_len      (preamble_len),
    .frame_contrib     (frame_contrib),
    .ppf_done          (ppf_done),
    .fft_done          (fft_done),
    .pwr_done          (pwr_done),
    .corr_done         (corr_done),
    .det_done          (det_done),
    .dmd_done          (dmd_done),
    .ppf_start         (ppf_start),
    .fft_start         (fft_start),
    .pwr_start         (pwr_start),
    .corr_start        (corr_start),
    .det_start         (det_start),
    .dmd_start         (dmd_start),
    .ppf_enable        (ppf_request),
    .fft_enable        (fft_request),
    .pwr_enable        (pwr_request),
    .corr_enable       (corr_request),
    .det_enable        (det_request),
    .dmd_enable        (dmd_request),
    .frame_number      (frame_number),
    .hop_count         (hop_count),
    .hop_cycles_last   (hop_cycles_last),
    .hop_cycles_max    (hop_cycles_max),
    .frame_valid_count (frame_valid_count),
    .detect_enable     (detect_enable),
    .busy              (seq_busy),
    .idle              (seq_idle),
    .overrun           (overrun),
    .busy_clear        (busy_clear),
    .hop_done          (hop_done),
    .rx_enable_rise    (rx_enable_rise),
    .session           (rx_session),
    .active            (seq_active)
  );

  // ROOT GATE REQUESTS
  // A pulse from the register file or the sequencer is stretched on the clock
  // of its source, so the gated unit still sees it when its clock opens. The
  // CTX_BUSY value stays in the held SPI word far longer than the stretch.
  logic [2:0] busy_set_stretch;
  logic [2:0] bist_clear_stretch;
  logic [2:0] busy_clear_stretch;
  logic       bist_start_delayed;

  always_ff @(posedge clk_cfg or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy_set_stretch <= 3'b000;
      bist_clear_stretch <= 3'b000;
      bist_start_delayed <= 1'b0;
    end else begin
      busy_set_stretch <= {busy_set_stretch[1:0], busy_set_valid};
      bist_clear_stretch <= {bist_clear_stretch[1:0], bist_start_delayed};
      bist_start_delayed <= bist_start;
    end
  end

  // The detector clears its state on the receive-enable pulse, which comes while its clock is off, so
  // the pulse opens that clock and is held two more cycles to pass the registered root gate.
  logic [1:0] det_clear_stretch;
  logic       det_clear;

  always_ff @(posedge clk_seq or negedge rst_core_n) begin
    if (!rst_core_n) begin
      det_clear_stretch <= 2'b00;
      busy_clear_stretch <= 3'b000;
    end else begin
      det_clear_stretch <= {det_clear_stretch[0], rx_enable_rise};
      busy_clear_stretch <= {busy_clear_stretch[1:0], busy_clear};
    end
  end

  assign det_clear = rx_enable_rise | (|det_clear_stretch);

  // The sequencer runs through a hop and its tails. A hop event is announced
  // a cycle ahead, and asks for the edge after it too, where the sequencer
  // leaves its rest state. The ADC unit runs for the whole session, where only
  // its divider sees every edge. The FIFO write side runs while the demodulator or the self
  // test can touch it, while it holds words, and at a host reset edge.
  logic adc_write_next;
  logic adc_hop_next;
  logic ofifo_reset_edge;
  logic host_reset_level;
  logic bist_running;
  logic context_clear;

  assign context_clear = (|busy_clear_stretch) | (|bist_clear_stretch);

  assign seq_enable   = seq_active | adc_hop_next | hop_event | (|det_clear_stretch) | (|busy_clear_stretch);
  assign adc_enable   = rx_session | seq_busy;
  assign ppf_enable   = ppf_request;
  assign fft_enable   = fft_request;
  assign pwr_enable   = pwr_request;
  assign corr_enable  = corr_request;
  assign det_enable   = det_request | det_clear;
  assign dmd_enable   = dmd_request | det_request | busy_set_valid | (|busy_set_stretch) | busy_clear | context_clear
                      | bist_start | bist_start_delayed;
  assign bist_running = bist_start | bist_start_delayed | mbist_busy;
  assign mbist_enable = bist_running | stop_req;
  assign ofifo_enable = dmd_enable | mbist_enable | (|fifo_level) | ofifo_reset_edge;

  // The host reset as data for the core, on the ungated clock so that an edge with every unit
  // clock stopped still reaches the write side's clock request. rst_host_core_n asserts at any
  // time and goes nowhere else.
  jrx_sync2 #(.RESET_VALUE(1'b0)) u_host_reset_level_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_host_core_n),
    .q     (host_reset_level)
  );
  assign host_request = (|fifo_level) | mbist_busy | stop_req;

  // The register file runs for an SPI word and its stretched pulses, and while
  // a unit can raise one of its status events (the overrun one cycle ahead).
  assign cfg_enable   = cfg_active | (|busy_set_stretch) | bist_start_delayed | (|bist_clear_stretch)
                      | (hop_event & seq_busy) | det_enable | dmd_enable | bist_running;

  // Each memory group runs while one of its accessors runs, for SPI access in
  // the two steps around its request, and for a sample write. A stop request held
  // after BIST for a stopped host clock needs neither the memories nor the
  // register file, so they take the self test without it.
  assign memory_enable[0] = adc_write_next | ppf_enable | cfg_memory_step | bist_running;
  assign memory_enable[1] = ppf_enable | cfg_memory_step | bist_running;
  assign memory_enable[2] = ppf_enable | fft_enable | pwr_enable | cfg_memory_step | bist_running;
  assign memory_enable[3] = pwr_enable | corr_enable | dmd_enable | cfg_memory_step | bist_running;
  assign memory_enable[4] = dmd_enable | cfg_memory_step | bist_running;

  // ADC
  logic [3:0]  adc_h_req;
  logic        adc_h_we;
  logic [8:0]  adc_h_addr;
  logic [63:0] adc_h_wdata;
  logic [63:0] adc_h_wmask;
  logic        ppf_stall;
  logic [10:0] sample_index;
  logic [3:0]  live;
  logic [3:0]  hist_valid;

  jrx_adc u_adc (
    .clk           (clk_adc),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .rx_enable     (rx_session),
    .adc_div       (adc_div),
    .adc_sample_at (adc_sample_at),
    .live_mask_reg (live_mask),
    .adc_sdata     (adc_sdata),
    .adc_bclk      (adc_bclk),
    .adc_fsync     (adc_fsync),
    .h_req         (adc_h_req),
    .h_we          (adc_h_we),
    .h_addr        (adc_h_addr),
    .h_wdata       (adc_h_wdata),
    .h_wmask       (adc_h_wmask),
    .ppf_stall     (ppf_stall),
    .hop_event     (hop_event),
    .sample_index  (sample_index),
    .live          (live),
    .hist_valid    (hist_valid),
    .write_next    (adc_write_next),
    .hop_next      (adc_hop_next)
  );

  // POLYPHASE
  logic [3:0]  ppf_h_req;
  logic [8:0]  ppf_h_addr;
  logic        ppf_c_req;
  logic [7:0]  ppf_c_addr;
  logic        ppf_f0_req, ppf_f1_req;
  logic [8:0]  ppf_f0_addr, ppf_f1_addr;
  logic [31:0] ppf_f0_wdata, ppf_f1_wdata;

  jrx_ppf u_ppf (
    .clk          (clk_ppf),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .start        (ppf_start),
    .done         (ppf_done),
    .live         (live),
    .newest_index (sample_index),
    .ppf_stall    (ppf_stall),
    .write_index  (sample_index),
    .h_req        (ppf_h_req),
    .h_addr       (ppf_h_addr),
    .h0_rdata     (h0_rdata),
    .h1_rdata     (h1_rdata),
    .h2_rdata     (h2_rdata),
    .h3_rdata     (h3_rdata),
    .c_req        (ppf_c_req),
    .c_addr       (ppf_c_addr),
    .c_rdata      (c_rdata),
    .f0_req       (ppf_f0_req),
    .f0_addr      (ppf_f0_addr),
    .f0_wdata     (ppf_f0_wdata),
    .f1_req       (ppf_f1_req),
    .f1_addr      (ppf_f1_addr),
    .f1_wdata     (ppf_f1_wdata)
  );

  // FFT AND POWER
  logic        fft_f0_req, fft_f1_req, fft_f0_we, fft_f1_we;
  logic [8:0]  fft_f0_addr, fft_f1_addr;
  logic [31:0] fft_f0_wdata, fft_f1_wdata;
  logic               mul_valid;
  logic [8:0]         mul_k;
  logic signed [16:0] mul_dr;
  logic signed [16:0] mul_di;
  logic               mul_out_valid;
  logic signed [17:0] mul_mr;
  logic signed [17:0] mul_mi;

  jrx_fft u_fft (
    .clk           (clk_fft),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .start         (fft_start),
    .done          (fft_done),
    .live          (live),
    .f0_req        (fft_f0_req),
    .f0_we         (fft_f0_we),
    .f0_addr       (fft_f0_addr),
    .f0_wdata      (fft_f0_wdata),
    .f0_rdata      (f0_rdata),
    .f1_req        (fft_f1_req),
    .f1_we         (fft_f1_we),
    .f1_addr       (fft_f1_addr),
    .f1_wdata      (fft_f1_wdata),
    .f1_rdata      (f1_rdata),
    .mul_valid     (mul_valid),
    .mul_k         (mul_k),
    .mul_dr        (mul_dr),
    .mul_di        (mul_di),
    .mul_out_valid (mul_out_valid),
    .mul_mr        (mul_mr),
    .mul_mi        (mul_mi)
  );

  // The contributing set is taken at the start of the hop, before later samples move the counts.
  logic [3:0] contrib;

  always_ff @(posedge clk_seq or negedge rst_core_n) begin
    if (!rst_core_n) begin
      contrib <= 4'b0000;
    end else if (ppf_start) begin
      contrib <= live & hist_valid;
    end
  end

  logic        pwr_f0_req, pwr_f1_req;
  logic [8:0]  pwr_f0_addr, pwr_f1_addr;
  logic        pwr_b_req;
  logic [8:0]  pwr_b_addr;
  logic [63:0] pwr_b0_wdata, pwr_b1_wdata;

  jrx_pwr u_pwr (
    .clk           (clk_pwr),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .start         (pwr_start),
    .done          (pwr_done),
    .contrib       (contrib),
    .band_base     (band_base),
    .frame_number  (frame_number),
    .f0_req        (pwr_f0_req),
    .f0_addr       (pwr_f0_addr),
    .f0_rdata      (f0_rdata),
    .f1_req        (pwr_f1_req),
    .f1_addr       (pwr_f1_addr),
    .f1_rdata      (f1_rdata),
    .mul_valid     (mul_valid),
    .mul_k         (mul_k),
    .mul_dr        (mul_dr),
    .mul_di        (mul_di),
    .mul_out_valid (mul_out_valid),
    .mul_mr        (mul_mr),
    .mul_mi        (mul_mi),
    .b_req         (pwr_b_req),
    .b_addr        (pwr_b_addr),
    .b0_wdata      (pwr_b0_wdata),
    .b1_wdata      (pwr_b1_wdata),
    .frame_contrib (frame_contrib)
  );

  // CORRELATOR AND DETECTOR
  logic                  corr_b_req;
  logic [8:0]            corr_b_addr;
  logic [ScoreWidth-1:0] scores;
  logic [HYPOTHESIS_COUNT*16-1:0] lane_sums;
  logic                  grant;
  logic [2:0]            grant_ctx;
  logic [3:0]            grant_hyp;
  logic [15:0]           grant_frame;

  jrx_corr #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_corr (
    .clk            (clk_corr),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start          (corr_start),
    .done           (corr_done),
    .preamble_len   (preamble_len),
    .preamble_tones (preamble_tones),
    .band_base      (band_base),
    .frame_number   (frame_number),
    .b_req          (corr_b_req),
    .b_addr         (corr_b_addr),
    .b0_rdata       (b0_rdata),
    .b1_rdata       (b1_rdata),
    .scores         (scores),
    .lane_sums      (lane_sums)
  );

  jrx_det #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_det (
    .clk            (clk_det),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start          (det_start),
    .done           (det_done),
    .scores         (scores),
    .lane_sums      (lane_sums),
    .det_threshold  (det_threshold),
    .det_guard      (det_guard),
    .detect_enable  (detect_enable),
    .frame_number   (frame_number),
    .ctx_busy       (ctx_busy),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .grant_hyp      (grant_hyp),
    .grant_frame    (grant_frame),
    .missed         (det_missed),
    .strobe_hop     (strobe_hop),
    .hop_done       (det_done),
    .det_strobe     (det_strobe),
    .rx_enable_rise (det_clear)
  );

  // DEMODULATOR
  logic        dmd_x_req, dmd_x_we;
  logic [7:0]  dmd_x_addr;
  logic [47:0] dmd_x_wdata;
  logic        dmd_b_req;
  logic [8:0]  dmd_b_addr;
  logic        rec_valid;
  logic [15:0] rec_word;

  jrx_dmd #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_dmd (
    .clk            (clk_dmd),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .start          (dmd_start),
    .done           (dmd_done),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .grant_hyp      (grant_hyp),
    .grant_frame    (grant_frame),
    .ctx_busy       (ctx_busy),
    .busy_clear     (context_clear),
    .busy_set_valid (|busy_set_stretch),
    .busy_set       (busy_set),
    .frame_number   (frame_number),
    .frame_valid_count (frame_valid_count),
    .band_base      (band_base),
    .packet_len     (packet_len),
    .track_margin   (track_margin),
    .hop_pattern    (hop_pattern),
    .tone_pairs     (tone_pairs),
    .x_req          (dmd_x_req),
    .x_we           (dmd_x_we),
    .x_addr         (dmd_x_addr),
    .x_wdata        (dmd_x_wdata),
    .x_rdata        (x_rdata),
    .b_req          (dmd_b_req),
    .b_addr         (dmd_b_addr),
    .b0_rdata       (b0_rdata),
    .b1_rdata       (b1_rdata),
    .rec_valid      (rec_valid),
    .rec_word       (rec_word),
    .fifo_free      (fifo_free),
    .drop           (record_drop),
    .missed         (dmd_missed)
  );

  // OUTPUT FIFO
  logic        qa_fifo_req, qa_fifo_we;
  logic [8:0]  qa_fifo_addr;
  logic [15:0] qa_fifo_wdata;
  logic        qb_req;
  logic [8:0]  qb_addr;
  logic        stop_ack;
  logic        fifo_flush;

  jrx_ofifo u_ofifo (
    .clk             (clk_ofifo),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_word        (rec_word),
    .fifo_free       (fifo_free),
    .fifo_level      (fifo_level),
    .qa_req          (qa_fifo_req),
    .qa_we           (qa_fifo_we),
    .qa_addr         (qa_fifo_addr),
    .qa_wdata        (qa_fifo_wdata),
    .host_clk_b      (clk_host),
    .host_rst_n_sync (rst_host_n),
    .qb_req          (qb_req),
    .qb_addr         (qb_addr),
    .qb_rdata        (qb_rdata),
    .host_data       (host_data),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_busy       (host_busy),
    .flush           (fifo_flush),
    .read_reset_pending (read_reset_pending),
    .stop_req        (stop_req),
    .stop_ack        (stop_ack),
    .host_reset_level (host_reset_level),
    .reset_edge      (ofifo_reset_edge)
  );

  // MEMORY SELF TEST
  logic        bist_en;
  logic [10:0] bist_req;
  logic        bist_b_req;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [10:0] bist_compare;
  logic        bist_b_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [3:0]  h_bist_fail;
  logic        c_bist_fail;
  logic        f0_bist_fail, f1_bist_fail;
  logic        b0_bist_fail, b1_bist_fail;
  logic        x_bist_fail;
  logic        qa_bist_fail, qb_bist_fail;

  jrx_mbist u_mbist (
    .clk                (clk_mbist),
    .rst_n              (rst_core_n),
    .start              (bist_start_delayed),
    .busy               (mbist_busy),
    .done               (mbist_done),
    .bist_en            (bist_en),
    .bist_req           (bist_req),
    .bist_b_req         (bist_b_req),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_b_compare     (bist_b_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack),
    .host_reset_level   (host_reset_level),
    .host_toggle        (host_toggle),
    .host_select_core   (host_select_core),
    .host_force_core    (host_force_core),
    .host_core_selected (host_core_selected),
    .flush              (fifo_flush),
    .stop_hold          (read_reset_pending)
  );

  // Every wrapper compares its own read register and holds its fail flag.
  assign mbist_fail = {qa_bist_fail | qb_bist_fail, x_bist_fail, b1_bist_fail, b0_bist_fail, f1_bist_fail,
                       f0_bist_fail, c_bist_fail, h_bist_fail};

  // MEMORY PORT MULTIPLEXERS
  // Phases never overlap, so each memory sees at most one requester in a cycle and an AND-OR select serves.
  logic memory_idle;

  assign memory_idle = seq_idle & ~rx_enable & ~mbist_busy;

  logic [3:0]  h_req;
  logic [3:0]  h_we;
  logic [8:0]  h_addr [4];
  logic [63:0] h_wdata [4];
  logic [63:0] h_wmask [4];
  logic [3:0]  h_cfg_req;
  logic [3:0]  h_cfg_we;
  logic [8:0]  h_cfg_addr [4];
  logic [63:0] h_cfg_wdata [4];
  logic [63:0] h_rdata_all [4];

  assign h_cfg_req = {h3_cfg_req, h2_cfg_req, h1_cfg_req, h0_cfg_req};
  assign h_cfg_we = {h3_cfg_we, h2_cfg_we, h1_cfg_we, h0_cfg_we};
  assign h_cfg_addr[0] = h0_cfg_addr;
  assign h_cfg_addr[1] = h1_cfg_addr;
  assign h_cfg_addr[2] = h2_cfg_addr;
  assign h_cfg_addr[3] = h3_cfg_addr;
  assign h_cfg_wdata[0] = h0_cfg_wdata;
  assign h_cfg_wdata[1] = h1_cfg_wdata;
  assign h_cfg_wdata[2] = h2_cfg_wdata;
  assign h_cfg_wdata[3] = h3_cfg_wdata;

  for (genvar h = 0; h < 4; h++) begin : g_history
    // the sample write wins over the polyphase read, which repeats next cycle
    assign h_req[h] = adc_h_req[h] | ppf_h_req[h] | h_cfg_req[h];
    assign h_we[h] = adc_h_req[h] | (~ppf_h_req[h] & h_cfg_we[h]);
    assign h_addr[h] = adc_h_req[h] ? adc_h_addr : (ppf_h_req[h] ? ppf_h_addr : h_cfg_addr[h]);
    assign h_wdata[h] = adc_h_req[h] ? {4{adc_h_wdata[16*h +: 16]}} : h_cfg_wdata[h];
    assign h_wmask[h] = adc_h_req[h] ? adc_h_wmask : {64{1'b1}};

    jrx_sram_512x64 u_sram_h (
      .clk        (clk_memory[0]),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .idle       (memory_idle & ~h_cfg_req[h]),
      .req        (h_req[h]),
      .we         (h_we[h]),
      .addr       (h_addr[h]),
      .wdata      (h_wdata[h]),
      .wmask      (h_wmask[h]),
      .rdata      (h_rdata_all[h]),
      .bist_en    (bist_en),
      .bist_req   (bist_req[h]),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_compare (bist_compare[h]),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (h_bist_fail[h])
    );
  end

  assign h0_rdata = h_rdata_all[0];
  assign h1_rdata = h_rdata_all[1];
  assign h2_rdata = h_rdata_all[2];
  assign h3_rdata = h_rdata_all[3];

  // coefficients
  logic       c_req;
  logic       c_we;
  logic [7:0] c_addr;

  assign c_req = ppf_c_req | c_cfg_req;
  assign c_we = ~ppf_c_req & c_cfg_we;
  assign c_addr = ppf_c_req ? ppf_c_addr : c_cfg_addr;

  jrx_sram_256x64 u_sram_c (
    .clk        (clk_memory[1]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~c_cfg_req),
    .req        (c_req),
    .we         (c_we),
    .addr       (c_addr),
    .wdata      (c_cfg_wdata),
    .rdata      (c_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[4]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[4]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (c_bist_fail)
  );

  // FFT working data
  logic        f0_req, f1_req;
  logic        f0_we, f1_we;
  logic [8:0]  f0_addr, f1_addr;
  logic [31:0] f0_wdata, f1_wdata;

  assign f0_req = ppf_f0_req | fft_f0_req | pwr_f0_req | f0_cfg_req;
  assign f0_we = ppf_f0_req | (fft_f0_req & fft_f0_we) | (f0_cfg_req & f0_cfg_we);
  assign f0_addr = ({9{ppf_f0_req}} & ppf_f0_addr) | ({9{fft_f0_req}} & fft_f0_addr)
                 | ({9{pwr_f0_req}} & pwr_f0_addr) | ({9{f0_cfg_req}} & f0_cfg_addr);
  assign f0_wdata = ({32{ppf_f0_req}} & ppf_f0_wdata) | ({32{fft_f0_req}} & fft_f0_wdata)
                  | ({32{f0_cfg_req}} & f0_cfg_wdata);

  assign f1_req = ppf_f1_req | fft_f1_req | pwr_f1_req | f1_cfg_req;
  assign f1_we = ppf_f1_req | (fft_f1_req & fft_f1_we) | (f1_cfg_req & f1_cfg_we);
  assign f1_addr = ({9{ppf_f1_req}} & ppf_f1_addr) | ({9{fft_f1_req}} & fft_f1_addr)
                 | ({9{pwr_f1_req}} & pwr_f1_addr) | ({9{f1_cfg_req}} & f1_cfg_addr);
  assign f1_wdata = ({32{ppf_f1_req}} & ppf_f1_wdata) | ({32{fft_f1_req}} & fft_f1_wdata)
                  | ({32{f1_cfg_req}} & f1_cfg_wdata);

  jrx_sram_512x32 u_sram_f0 (
    .clk        (clk_memory[2]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~f0_cfg_req),
    .req        (f0_req),
    .we         (f0_we),
    .addr       (f0_addr),
    .wdata      (f0_wdata),
    .rdata      (f0_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[5]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[5]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (f0_bist_fail)
  );

  jrx_sram_512x32 u_sram_f1 (
    .clk        (clk_memory[2]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~f1_cfg_req),
    .req        (f1_req),
    .we         (f1_we),
    .addr       (f1_addr),
    .wdata      (f1_wdata),
    .rdata      (f1_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[6]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[6]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (f1_bist_fail)
  );

  // bin power frames
  logic        b_data_req;
  logic [8:0]  b_data_addr;
  logic        b0_req, b1_req;
  logic        b0_we, b1_we;
  logic [8:0]  b0_addr, b1_addr;
  logic [63:0] b0_wdata, b1_wdata;

  assign b_data_req = pwr_b_req | corr_b_req | dmd_b_req;
  assign b_data_addr = ({9{pwr_b_req}} & pwr_b_addr) | ({9{corr_b_req}} & corr_b_addr)
                     | ({9{dmd_b_req}} & dmd_b_addr);

  assign b0_req = b_data_req | b0_cfg_req;
  assign b0_we = pwr_b_req | (b0_cfg_req & b0_cfg_we);
  assign b0_addr = b_data_req ? b_data_addr : b0_cfg_addr;
  assign b0_wdata = pwr_b_req ? pwr_b0_wdata : b0_cfg_wdata;

  assign b1_req = b_data_req | b1_cfg_req;
  assign b1_we = pwr_b_req | (b1_cfg_req & b1_cfg_we);
  assign b1_addr = b_data_req ? b_data_addr : b1_cfg_addr;
  assign b1_wdata = pwr_b_req ? pwr_b1_wdata : b1_cfg_wdata;

  jrx_sram_512x64 u_sram_b0 (
    .clk        (clk_memory[3]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~b0_cfg_req),
    .req        (b0_req),
    .we         (b0_we),
    .addr       (b0_addr),
    .wdata      (b0_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (b0_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[7]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[7]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (b0_bist_fail)
  );

  jrx_sram_512x64 u_sram_b1 (
    .clk        (clk_memory[3]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~b1_cfg_req),
    .req        (b1_req),
    .we         (b1_we),
    .addr       (b1_addr),
    .wdata      (b1_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (b1_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[8]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[8]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (b1_bist_fail)
  );

  // context state
  logic        x_req;
  logic        x_we;
  logic [7:0]  x_addr;
  logic [47:0] x_wdata;

  assign x_req = dmd_x_req | x_cfg_req;
  assign x_we = dmd_x_req ? dmd_x_we : x_cfg_we;
  assign x_addr = dmd_x_req ? dmd_x_addr : x_cfg_addr;
  assign x_wdata = dmd_x_req ? dmd_x_wdata : x_cfg_wdata;

  jrx_sram_256x48 u_sram_x (
    .clk        (clk_memory[4]),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .idle       (memory_idle & ~x_cfg_req),
    .req        (x_req),
    .we         (x_we),
    .addr       (x_addr),
    .wdata      (x_wdata),
    .rdata      (x_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req[9]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_data  (bist_data),
    .bist_compare (bist_compare[9]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (x_bist_fail)
  );

  // output FIFO
  logic        qa_req;
  logic        qa_we;
  logic [8:0]  qa_addr;
  logic [15:0] qa_wdata;

  assign qa_req = qa_fifo_req | q_cfg_req;
  assign qa_we = qa_fifo_req ? qa_fifo_we : q_cfg_we;
  assign qa_addr = qa_fifo_req ? qa_fifo_addr : q_cfg_addr;
  assign qa_wdata = qa_fifo_req ? qa_fifo_wdata : q_cfg_wdata;

  jrx_sram_2p_512x16 u_sram_q (
    .clk          (clk_memory[4]),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .idle         (memory_idle & ~q_cfg_req),
    .a_req        (qa_req),
    .a_we         (qa_we),
    .a_addr       (qa_addr),
    .a_wdata      (qa_wdata),
    .a_rdata      (qa_rdata),
    .clk_b        (clk_host_mux),
    .b_req        (qb_req),
    .b_addr       (qb_addr),
    .b_rdata      (qb_rdata),
    .bist_en      (bist_en),
    .bist_req     (bist_req[10]),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_b_req   (bist_b_req),
    .bist_compare   (bist_compare[10]),
    .bist_b_compare (bist_b_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (qa_bist_fail),
    .bist_b_fail    (qb_bist_fail)
  );

endmodule
