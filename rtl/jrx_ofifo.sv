// Output FIFO pointers, host read side and byte serializer.
module jrx_ofifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [15:0] rec_word,
  output logic [9:0]  fifo_free,
  output logic [9:0]  fifo_level,
  output logic        qa_req,
  output logic        qa_we,
  output logic [8:0]  qa_addr,
  output logic [15:0] qa_wdata,
  input  logic        host_clk_b,
  input  logic        host_rst_n_sync,
  output logic        qb_req,
  output logic [8:0]  qb_addr,
  input  logic [15:0] qb_rdata,
  output logic [7:0]  host_data,
  output logic        host_valid,
  input  logic        host_ready,
  output logic        host_busy,
  input  logic        flush,
  input  logic        read_reset_pending,
  input  logic        stop_req,
  output logic        stop_ack,
  input  logic        host_reset_level,  // host side out of reset, synchronized on the ungated clock
  output logic        reset_edge         // the host reset changed and the write side has not seen it
);

  localparam logic [9:0] DEPTH = 10'd512;

  // WRITE SIDE
  logic       write_take;
  logic       write_clear;
  logic       write_clk;
  logic [9:0] write_bin;
  logic [9:0] write_gray;
  logic [9:0] write_next;
  logic [9:0] read_gray;                 // host side
  logic [9:0] read_gray_core;
  logic [9:0] read_bin_core;
  logic [9:0] used;
  logic       host_running;

  // A host side in reset takes no words, and the pointer is held at zero with it.
  assign write_take = rec_valid && host_reset_level;
  assign write_clear = flush || !host_reset_level;
  assign write_next = write_bin + 10'd1;

  assign qa_req = write_take;
  assign qa_we = write_take;
  assign qa_addr = write_bin[8:0];
  assign qa_wdata = rec_word;

  jrx_clkgate u_write_gate (
    .clk     (clk),
    .en      (write_take || write_clear),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // read pointer into the core
  for (genvar k = 0; k < 10; k++) begin : g_read_sync
    jrx_sync2 #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[k]),
      .q     (read_gray_core[k])
    );
  end

  // The binary read pointer is registered after the Gray decode, whose XOR
  // chain and the level subtraction did not fit one cycle together. The
  // extra cycle only makes the FIFO look fuller for one more cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin_core <= '0;
    end else begin
      for (int k = 0; k < 10; k++) begin
        read_bin_core[k] <= ^(read_gray_core >> k);
      end
    end
  end

  // A pointer jump at a flush or reset can pass the synchronizer torn for a cycle,
  // so a count above the depth is read as full.
  // After a switch forced past a stopped host clock, the read side clears its pointer before it
  // reads again, so until then the core counts from zero.
  assign used = write_bin - (read_reset_pending ? 10'd0 : read_bin_core);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_level <= '0;
      host_running <= 1'b0;
    end else begin
      fifo_level <= (used > DEPTH) ? DEPTH : used;
      host_running <= host_reset_level;
    end
  end

  assign fifo_free = host_running ? DEPTH - fifo_level : 10'd0;

  // The host reset can change with the unit clock stopped, so its edge asks for the clock.
  assign reset_edge = host_running != host_reset_level;

  // stop acknowledge into the core
  logic stopped;                         // host side
  logic stopped_core;

  jrx_sync2 #(.RESET_VALUE(1'b1)) u_stop_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stopped),
    .q     (stopped_core)
  );

  assign stop_ack = stopped_core || !host_reset_level;

  // READ SIDE
  typedef enum logic [2:0] {
    RD_STOPPED,
    RD_IDLE,
    RD_FETCH,
    RD_WAIT,
    RD_LOAD,
    RD_HIGH,
    RD_LOW
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  resume_count;
  logic [9:0]  read_bin;
  logic [9:0]  read_next;
  logic [9:0]  write_gray_host;
  logic        stop_host;
  logic        read_clk;
  logic        data_clk;
  logic        read_step;
  logic        data_load;

  for (genvar k = 0; k < 10; k++) begin : g_write_sync
    jrx_sync2 #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (host_clk_b),
      .rst_n (host_rst_n_sync),
      .d     (write_gray[k]),
      .q     (write_gray_host[k])
    );
  end

  jrx_sync2 #(.RESET_VALUE(1'b1)) u_stop_sync (
    .clk   (host_clk_b),
    .rst_n (host_rst_n_sync),
    .d     (stop_req),
    .q     (stop_host)
  );

  // read pointer, cleared while stopped
  assign read_next = read_bin + 10'd1;
  assign read_step = (read_state == RD_FETCH) || (read_state == RD_STOPPED);

  jrx_clkgate u_read_gate (
    .clk     (host_clk_b),
    .en      (read_step),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge host_rst_n_sync) begin
    if (!host_rst_n_sync) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_state == RD_STOPPED) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign qb_addr = read_bin[8:0];

  // serializer
  always_ff @(posedge host_clk_b or negedge host_rst_n_sync) begin
    if (!host_rst_n_sync) begin
      read_state <= RD_STOPPED;
      resume_count <= '0;
      stopped <= 1'b1;
      qb_req <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      qb_req <= 1'b0;
      case (read_state)
        // Leave two cycles after the release so that a flushed write pointer has arrived.
        RD_STOPPED: begin
          if (stop_host) begin
            resume_count <= '0;
          end else if (resume_count == 2'd2) begin
            stopped <= 1'b0;
            read_state <= RD_IDLE;
          end else begin
            resume_count <= resume_count + 2'd1;
          end
        end

        RD_IDLE: begin
          if (stop_host) begin
            stopped <= 1'b1;
            resume_count <= '0;
            read_state <= RD_STOPPED;
          end else if (write_gray_host != read_gray) begin
            qb_req <= 1'b1;
            read_state <= RD_FETCH;
          end
        end

        RD_FETCH: begin
          read_state <= RD_WAIT;
        end

        RD_WAIT: begin
          read_state <= RD_LOAD;
        end

        // A stop before the first byte is shown drops the word, which the flush discards anyway.
        RD_LOAD: begin
          if (stop_host) begin
            stopped <= 1'b1;
            resume_count <= '0;
            read_state <= RD_STOPPED;
          end else begin
            host_valid <= 1'b1;
            read_state <= RD_HIGH;
          end
        end

        RD_HIGH: begin
          if (host_ready) begin
            if (stop_host) begin
              host_valid <= 1'b0;
              stopped <= 1'b1;
              resume_count <= '0;
              read_state <= RD_STOPPED;
            end else begin
              read_state <= RD_LOW;
            end
          end
        end

        RD_LOW: begin
          if (host_ready) begin
            host_valid <= 1'b0;
            read_state <= RD_IDLE;
          end
        end

        default: begin
          read_state <= RD_STOPPED;
        end
      endcase
    end
  end

  assign host_busy = (read_state != RD_IDLE) | stopped;

  // output byte, high byte first
  assign data_load = ((read_state == RD_LOAD) && !stop_host)
                  || ((read_state == RD_HIGH) && host_ready && !stop_host);

  jrx_clkgate u_data_gate (
    .clk     (host_clk_b),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge host_rst_n_sync) begin
    if (!host_rst_n_sync) begin
      host_data <= '0;
    end else begin
      host_data <= (read_state == RD_LOAD) ? qb_rdata[15:8] : qb_rdata[7:0];
    end
  end

endmodule
