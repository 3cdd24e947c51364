// Serial ADC receivers, bit clock and frame sync, and the history sample writer.
module jrx_adc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_enable,
  input  logic [7:0]  adc_div,
  input  logic [7:0]  adc_sample_at,
  input  logic [3:0]  live_mask_reg,
  input  logic [3:0]  adc_sdata,
  output logic        adc_bclk,
  output logic        adc_fsync,
  output logic [3:0]  h_req,
  output logic        h_we,
  output logic [8:0]  h_addr,
  output logic [63:0] h_wdata,
  output logic [63:0] h_wmask,
  output logic        ppf_stall,
  output logic        hop_event,
  output logic [10:0] sample_index,
  output logic [3:0]  live,
  output logic [3:0]  hist_valid,
  output logic        write_next,        // history write in the next cycle
  output logic        hop_next           // hop_event in the next cycle
);

  localparam int SlotCount = 24;
  localparam int LastDataSlot = 16;

  logic [3:0]  serial_bit;
  logic        running;                  // rx_enable seen at the last edge
  logic [7:0]  count;                    // core cycle within the bit slot
  logic [4:0]  slot;
  logic        writing;                  // sample write in this cycle, live or not
  logic        hop_last;                 // and it is the last of a hop
  logic [10:0] index_next;
  logic [8:0]  write_word;               // history word of sample_index
  logic [3:0]  write_lane;               // sample_index[1:0], one-hot
  logic [3:0]  hop_total [4];            // hops written since live, saturating at 8

  // SYNCHRONIZERS
  // Clocked only on the two edges before the sample point, which carry the
  // line through both stages exactly as a free-running synchronizer would. For
  // a sample point of 0 or 1 these edges fall at the end of the previous slot.
  logic [7:0] sync_first;
  logic [7:0] sync_second;
  logic       sync_clk;

  assign sync_first = (adc_sample_at >= 8'd2) ? adc_sample_at - 8'd2 : adc_sample_at + adc_div - 8'd2;
  assign sync_second = (adc_sample_at >= 8'd1) ? adc_sample_at - 8'd1 : adc_div - 8'd1;

  jrx_clkgate u_sync_gate (
    .clk     (clk),
    .en      (running & ((count == sync_first) | (count == sync_second))),
    .test_en (scan_en),
    .gclk    (sync_clk)
  );

  for (genvar h = 0; h < 4; h++) begin : g_sync
    jrx_sync2 #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (sync_clk),
      .rst_n (rst_n),
      .d     (adc_sdata[h]),
      .q     (serial_bit[h])
    );
  end

  // SLOT TIMING
  logic [7:0] count_next;
  logic       slot_end;
  logic       half_end;
  logic       frame_end;
  logic       write_now;
  logic       hop_end;
  logic       start;

  assign count_next = count + 8'd1;
  assign slot_end = count_next >= adc_div;
  assign half_end = count_next == {1'b0, adc_div[7:1]};
  assign frame_end = slot == 5'(SlotCount - 1);
  assign write_now = running & slot_end & (slot == 5'(LastDataSlot));
  assign hop_end = hop_last;
  assign start = rx_enable & ~running;

  // The divider count is the only register of the unit clocked in every cycle
  // of a session. The running flag, slot, bit clock and frame sync change only
  // at the start, at slot and half-slot ends and on receive disable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (rx_enable) begin
      if (start || slot_end) begin
        count <= 8'd0;
      end else begin
        count <= count_next;
      end
    end
  end

  logic slot_clk;

  jrx_clkgate u_slot_gate (
    .clk     (clk),
    .en      (!rx_enable || start || slot_end || half_end),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 5'd0;
      adc_bclk <= 1'b0;
      adc_fsync <= 1'b0;
    end else if (!rx_enable) begin
      running <= 1'b0;
      adc_bclk <= 1'b0;
      adc_fsync <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      slot <= 5'd0;
      adc_bclk <= 1'b1;
      adc_fsync <= 1'b1;
    end else if (slot_end) begin
      slot <= frame_end ? 5'd0 : slot + 5'd1;
      adc_bclk <= 1'b1;
      adc_fsync <= frame_end;
    end else if (half_end) begin
      adc_bclk <= 1'b0;
    end
  end

  // RECEIVERS
  // Each shift register is clocked only at the sample point of a data slot
  // of a live hydrophone, and holds the finished sample through slot 17.
  logic take;

  assign take = running & (count == adc_sample_at) & (slot != 5'd0) & (slot <= 5'(LastDataSlot));

  for (genvar h = 0; h < 4; h++) begin : g_receiver
    logic        shift_clk;
    logic [15:0] shift;

    jrx_clkgate u_gate (
      .clk     (clk),
      .en      (take & live[h]),
      .test_en (scan_en),
      .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= 16'd0;
      end else begin
        shift <= {shift[14:0], serial_bit[h]};
      end
    end

    assign h_wdata[16*h +: 16] = shift;
  end

  // SAMPLE WRITER
  // Clocked from the cycle of the write decision until hop_event has fallen.
  // The write flags and hop_event are zero outside that window, so the clear
  // on receive disable needs no edge of its own.
  logic writer_clk;

  jrx_clkgate u_writer_gate (
    .clk     (clk),
    .en      (start || write_now || writing || hop_event),
    .test_en (scan_en),
    .gclk    (writer_clk)
  );

  // The history word and lane are copies of the index for the SRAM pins, so that the hold
  // cells of those pins stay off the increment. They reset to zero, where nothing is written,
  // which also keeps synthesis from merging the word with the index.
  assign index_next = sample_index + 11'd1;

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_req <= 4'd0;
      ppf_stall <= 1'b0;
      writing <= 1'b0;
      hop_last <= 1'b0;
      hop_event <= 1'b0;
      sample_index <= 11'h7FF;
      write_word <= 9'h000;
      write_lane <= 4'b0000;
    end else if (!rx_enable) begin
      h_req <= 4'd0;
      ppf_stall <= 1'b0;
      writing <= 1'b0;
      hop_last <= 1'b0;
      hop_event <= 1'b0;
    end else if (start) begin
      sample_index <= 11'h7FF;
      write_word <= 9'h1FF;
      write_lane <= 4'b1000;
    end else begin
      h_req <= {4{write_now}} & live;
      ppf_stall <= write_now & (live != 4'd0);
      writing <= write_now;
      hop_last <= write_now & (sample_index[7:0] == 8'hFE);
      hop_event <= hop_end;
      if (write_now) begin
        sample_index <= index_next;
        write_word <= index_next[10:2];
        write_lane <= 4'b0001 << index_next[1:0];
      end
    end
  end

  assign h_we = 1'b1;
  assign h_addr = write_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign h_wmask[16*lane +: 16] = {16{write_lane[lane]}};
  end

  assign write_next = rx_enable & write_now & (live != 4'd0);
  assign hop_next = rx_enable & hop_end;

  // LIVE MASK AND HISTORY VALID
  // History is counted in whole hops, because a hydrophone becomes live only
  // at a hop boundary. Eight hops are exactly 2,048 samples.
  logic live_clk;

  jrx_clkgate u_live_gate (
    .clk     (clk),
    .en      (start || hop_end),
    .test_en (scan_en),
    .gclk    (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 4'd0;
      for (int h = 0; h < 4; h++) begin
        hop_total[h] <= 4'd0;
      end
    end else if (start) begin
      live <= live_mask_reg;
      for (int h = 0; h < 4; h++) begin
        hop_total[h] <= 4'd0;
      end
    end else if (rx_enable & hop_end) begin
      live <= live_mask_reg;
      for (int h = 0; h < 4; h++) begin
        if (!(live[h] & live_mask_reg[h])) begin
          hop_total[h] <= 4'd0;
        end else if (!hop_total[h][3]) begin
          hop_total[h] <= hop_total[h] + 4'd1;
        end
      end
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_valid
    assign hist_valid[h] = hop_total[h][3];
  end

endmodule
