// Hop sequencer with unit enables, frame numbering and hop statistics.
module jrx_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_enable,
  input  logic        hop_event,
  input  logic [1:0]  preamble_len,
  input  logic        frame_contrib,
  input  logic        ppf_done,
  input  logic        fft_done,
  input  logic        pwr_done,
  input  logic        corr_done,
  input  logic        det_done,
  input  logic        dmd_done,
  output logic        ppf_start,
  output logic        fft_start,
  output logic        pwr_start,
  output logic        corr_start,
  output logic        det_start,
  output logic        dmd_start,
  output logic        ppf_enable,
  output logic        fft_enable,
  output logic        pwr_enable,
  output logic        corr_enable,
  output logic        det_enable,
  output logic        dmd_enable,
  output logic [15:0] frame_number,
  output logic [15:0] hop_count,
  output logic [15:0] hop_cycles_last,
  output logic [15:0] hop_cycles_max,
  output logic [6:0]  frame_valid_count,
  output logic        detect_enable,
  output logic        busy,
  output logic        idle,
  output logic        overrun,
  output logic        busy_clear,
  output logic        hop_done,
  output logic        rx_enable_rise,
  output logic        session,           // receive as the datapath sees it
  output logic        active
);

  typedef enum logic [2:0] {
    PhaseIdle,
    PhasePpf,
    PhaseFft,
    PhasePwr,
    PhaseCorr,
    PhaseDet,
    PhaseDmd
  } phase_t;

  localparam int FrameValidFull = 64;
  localparam logic [4:0] StrobeHold = 5'd20;   // det clock after hop_done, beyond its 16-cycle strobe

  phase_t phase;
  phase_t phase_next;
  logic   launch;                        // start the unit of the phase in the next cycle
  logic   session_last;
  logic   session_next;
  logic   hop_free;                      // no hop in flight after the next edge
  logic   accept;
  logic   phase_end;
  logic   rise;
  logic   hop_end;

  // PHASES
  assign rise = session & ~session_last;
  assign accept = hop_event & ~busy;
  assign hop_end = (phase == PhaseDmd) & dmd_done;

  always_comb begin
    phase_end = 1'b0;
    phase_next = phase;
    case (phase)
      PhasePpf: begin
        phase_end = ppf_done;
        phase_next = ppf_done ? PhaseFft : phase;
      end
      PhaseFft: begin
        phase_end = fft_done;
        phase_next = fft_done ? PhasePwr : phase;
      end
      PhasePwr: begin
        phase_end = pwr_done;
        phase_next = pwr_done ? PhaseCorr : phase;
      end
      PhaseCorr: begin
        phase_end = corr_done;
        phase_next = corr_done ? PhaseDet : phase;
      end
      PhaseDet: begin
        phase_end = det_done;
        phase_next = det_done ? PhaseDmd : phase;
      end
      PhaseDmd: begin
        phase_end = dmd_done;
        phase_next = dmd_done ? PhaseIdle : phase;
      end
      default: begin
        phase_next = accept ? PhasePpf : PhaseIdle;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      launch <= 1'b0;
      busy <= 1'b0;
      session_last <= 1'b0;
      rx_enable_rise <= 1'b0;
      overrun <= 1'b0;
      hop_done <= 1'b0;
    end else begin
      phase <= phase_next;
      launch <= accept | (phase_end & (phase != PhaseDmd));
      busy <= phase_next != PhaseIdle;
      session_last <= session;
      rx_enable_rise <= rise;
      overrun <= hop_event & busy;
      hop_done <= hop_end;
    end
  end

  // START PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppf_start <= 1'b0;
      fft_start <= 1'b0;
      pwr_start <= 1'b0;
      corr_start <= 1'b0;
      det_start <= 1'b0;
      dmd_start <= 1'b0;
    end else begin
      ppf_start <= launch & (phase == PhasePpf);
      fft_start <= launch & (phase == PhaseFft);
      pwr_start <= launch & (phase == PhasePwr);
      corr_start <= launch & (phase == PhaseCorr);
      det_start <= launch & (phase == PhaseDet);
      dmd_start <= launch & (phase == PhaseDmd);
    end
  end

  // RECEIVE SESSION
  // RX_ENABLE set again during the last hop of a session waits for that hop,
  // so the hop keeps its samples, frame number and counts, and the busy clear
  // of the old session comes with the new start (IDLE then stays low). A
  // session closes at the earliest one edge after RX_ENABLE falls, because
  // the ADC unit sees the end one edge later and can still raise a hop event.
  assign hop_free = phase_next == PhaseIdle;
  assign session_next = rx_enable & (session | hop_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      session <= 1'b0;
    end else begin
      session <= session_next;
    end
  end

  // UNIT ENABLES
  // An enable rises one cycle before the start pulse and falls three cycles
  // after the done pulse. The fft stays on through the pwr phase, whose
  // products it computes. The det stays on StrobeHold cycles after hop_done
  // for its strobe, and the dmd is on while busy_clear is high.
  logic       ppf_tail;
  logic       fft_tail;
  logic       pwr_tail;
  logic       corr_tail;
  logic       dmd_tail;
  logic       idle_next;
  logic       clear_next;
  logic [4:0] det_hold;

  assign idle_next = ~session & ~session_next & hop_free;
  assign clear_next = ~session & ~idle & hop_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppf_tail <= 1'b0;
      fft_tail <= 1'b0;
      pwr_tail <= 1'b0;
      corr_tail <= 1'b0;
      dmd_tail <= 1'b0;
      det_hold <= 5'd0;
      ppf_enable <= 1'b0;
      fft_enable <= 1'b0;
      pwr_enable <= 1'b0;
      corr_enable <= 1'b0;
      det_enable <= 1'b0;
      dmd_enable <= 1'b0;
      idle <= 1'b1;
      busy_clear <= 1'b0;
    end else begin
      ppf_tail <= ppf_done;
      fft_tail <= pwr_done;
      pwr_tail <= pwr_done;
      corr_tail <= corr_done;
      dmd_tail <= dmd_done | busy_clear;
      // A session that starts one cycle after a hop end keeps that hop's strobe hold.
      if (hop_end) begin
        det_hold <= StrobeHold;
      end else if (rise && (det_hold < 5'd3)) begin
        det_hold <= 5'd2;
      end else if (det_hold != 5'd0) begin
        det_hold <= det_hold - 5'd1;
      end

      ppf_enable <= (phase_next == PhasePpf) | ppf_done | ppf_tail;
      fft_enable <= (phase_next == PhaseFft) | (phase_next == PhasePwr) | pwr_done | fft_tail;
      pwr_enable <= (phase_next == PhasePwr) | pwr_done | pwr_tail;
      corr_enable <= (phase_next == PhaseCorr) | corr_done | corr_tail;
      det_enable <= (phase_next == PhaseDet) | (phase_next == PhaseDmd) | hop_end | (det_hold != 5'd0) | rise;
      dmd_enable <= (phase_next == PhaseDmd) | dmd_done | dmd_tail | clear_next;
      idle <= idle_next;
      busy_clear <= clear_next;
    end
  end

  // HOP CYCLES
  logic [15:0] cycles;                   // since the cycle after the hop event
  logic        cycles_end;
  logic        stats_clk;

  assign cycles_end = (phase == PhaseDet) & det_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (accept) begin
      cycles <= 16'd1;
    end else if (busy & (cycles != 16'hFFFF)) begin
      cycles <= cycles + 16'd1;
    end
  end

  jrx_clkgate u_stats_gate (
    .clk     (clk),
    .en      (cycles_end | rise),
    .test_en (scan_en),
    .gclk    (stats_clk)
  );

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_cycles_last <= 16'd0;
      hop_cycles_max <= 16'd0;
    end else if (rise) begin
      hop_cycles_max <= 16'd0;
    end else begin
      hop_cycles_last <= cycles;
      if (cycles > hop_cycles_max) begin
        hop_cycles_max <= cycles;
      end
    end
  end

  // FRAME NUMBERS
  // Every hop event takes a number, so frame numbers keep time across a
  // skipped hop. HOP_COUNT counts the frames actually written.
  logic [15:0] hop_total;
  logic        number_clk;
  logic        frame_written;

  assign frame_written = (phase == PhasePwr) & pwr_done;

  jrx_clkgate u_number_gate (
    .clk     (clk),
    .en      (hop_event | frame_written | rise),
    .test_en (scan_en),
    .gclk    (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_total <= 16'd0;
      frame_number <= 16'd0;
      hop_count <= 16'd0;
    end else if (rise) begin
      hop_total <= 16'd0;
      frame_number <= 16'd0;
      hop_count <= 16'd0;
    end else begin
      if (hop_event) begin
        hop_total <= hop_total + 16'd1;
      end
      if (accept) begin
        frame_number <= hop_total;
      end
      if (frame_written) begin
        hop_count <= hop_count + 16'd1;
      end
    end
  end

  // FRAME VALID COUNT AND DETECTION ENABLE
  // A skipped hop leaves a stale frame in its slot, so it breaks the run.
  logic [6:0] valid_next;
  logic [6:0] threshold;
  logic       enough_last;               // count was enough after the previous frame

  assign valid_next = !frame_contrib ? 7'd0
                    : (frame_valid_count == 7'(FrameValidFull)) ? frame_valid_count
                    : frame_valid_count + 7'd1;
  assign threshold = (preamble_len == 2'd0) ? 7'd18
                   : (preamble_len == 2'd1) ? 7'd34
                   : 7'(FrameValidFull);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_count <= 7'd0;
      enough_last <= 1'b0;
      detect_enable <= 1'b0;
    end else if (rise | (hop_event & busy)) begin
      frame_valid_count <= 7'd0;
      enough_last <= 1'b0;
      detect_enable <= 1'b0;
    end else if (frame_written) begin
      frame_valid_count <= valid_next;
      enough_last <= valid_next >= threshold;
      detect_enable <= (valid_next >= threshold) & enough_last;
    end
  end

  // ROOT GATE REQUEST
  // With this low and no hop event, no register changes on the next edge, so
  // the unit clock can stop between hops. A hop event must therefore be
  // announced one cycle ahead, which the ADC unit does.
  assign active = (phase != PhaseIdle) | launch | busy | rx_enable_rise | overrun | hop_done | busy_clear
                | ppf_start | fft_start | pwr_start | corr_start | det_start | dmd_start
                | ppf_tail | fft_tail | pwr_tail | corr_tail | dmd_tail | (det_hold != 5'd0)
                | ppf_enable | fft_enable | pwr_enable | corr_enable | det_enable | dmd_enable
                | ppf_done | fft_done | pwr_done | corr_done | det_done | dmd_done
                | (idle != idle_next) | (session != session_next) | (session != session_last);

endmodule
