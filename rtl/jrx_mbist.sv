// March C- self test of the eleven memories through their BIST ports, with the port B clock handover.
module jrx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        bist_en,
  output logic [10:0] bist_req,
  output logic        bist_b_req,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic [10:0] bist_compare,           // per memory, Q port A in bit 10
  output logic        bist_b_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic        stop_req,
  input  logic        stop_ack,
  input  logic        host_reset_level,      // host side out of reset, synchronized
  input  logic        host_toggle,
  output logic        host_select_core,
  output logic        host_force_core,
  input  logic        host_core_selected,
  output logic        flush,
  output logic        stop_hold              // stop held for a read side passed by a forced switch
);

  // Memory order of the request and fail vectors: H0 H1 H2 H3 C F0 F1 B0 B1 X Q.
  localparam int          MEMORY_COUNT = 11;
  localparam int          Q_INDEX      = 10;
  localparam logic [10:0] SHALLOW      = 11'b010_0001_0000;
  localparam int          WATCHDOG     = 64;
  localparam int          FLUSH_HOLD   = 64;

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    SWITCH,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    RETURN,
    FLUSH
  } state_t;

  state_t      state;
  logic [6:0]  wait_count;
  logic        background;
  logic [2:0]  element;
  logic [8:0]  address_count;
  logic        phase;

  logic        two_op;
  logic        op_write;
  logic        op_flip;
  logic        op_data;
  logic [8:0]  op_address;
  logic        element_last;
  logic        march_last;

  logic        host_toggle_sync;
  logic        host_toggle_last;
  logic [6:0]  watchdog_count;
  logic        host_clock_stopped;
  logic        host_stopped;

  logic        read_stage1;
  logic        expect_stage1;
  logic        upper_stage1;
  logic        port_b_stage1;

  // MARCH OPERATION
  // Elements: 0 up w(d), 1 up r(d) w(~d), 2 up r(~d) w(d), 3 down r(d) w(~d), 4 down r(~d) w(d), 5 up r(d).
  assign two_op       = (element != 3'd0) && (element != 3'd5);
  assign op_write     = (element == 3'd0) || (two_op && phase);
  assign op_flip      = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign op_data      = background ^ op_flip;
  assign op_address   = (element == 3'd3 || element == 3'd4) ? ~address_count : address_count;
  assign element_last = (&address_count) && (!two_op || phase);
  assign march_last   = element_last && (element == 3'd5) && background;

  // HOST CLOCK WATCHDOG
  jrx_sync2 #(.RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_toggle),
    .q     (host_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_toggle_last <= 1'b0;
      watchdog_count   <= '0;
    end else begin
      host_toggle_last <= host_toggle_sync;
      if (state == IDLE || host_toggle_sync != host_toggle_last) begin
        watchdog_count <= '0;
      end else if (!host_clock_stopped) begin
        watchdog_count <= watchdog_count + 7'd1;
      end
    end
  end

  assign host_clock_stopped = (watchdog_count == 7'(WATCHDOG));
  assign host_stopped       = stop_ack || !host_reset_level || host_clock_stopped;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      wait_count       <= '0;
      background       <= 1'b0;
      element          <= '0;
      address_count    <= '0;
      phase            <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
      stop_req         <= 1'b0;
      stop_hold        <= 1'b0;
      host_select_core <= 1'b0;
      host_force_core  <= 1'b0;
      flush            <= 1'b0;
      bist_en          <= 1'b0;
      bist_req         <= '0;
      bist_b_req       <= 1'b0;
      bist_we          <= 1'b0;
      bist_addr        <= '0;
      bist_data        <= 1'b0;
    end else begin
      done       <= 1'b0;
      flush      <= 1'b0;
      bist_req   <= '0;
      bist_b_req <= 1'b0;
      wait_count <= wait_count + 7'd1;

      case (state)
        // After a forced switch the stop stays requested until the read side has seen it and
        // cleared its pointer, which needs the host clock back.
        IDLE: begin
          if (start) begin
            state    <= STOP;
            busy     <= 1'b1;
            stop_req <= 1'b1;
          end else if (stop_hold && stop_ack) begin
            stop_req  <= 1'b0;
            stop_hold <= 1'b0;
          end
        end

        STOP: begin
          if (host_stopped) begin
            state            <= SWITCH;
            host_select_core <= 1'b1;
            host_force_core  <= host_clock_stopped;
            stop_hold        <= stop_hold | host_clock_stopped;
          end
        end

        // A host clock that stops after the acknowledge still gets the forced switch.
        SWITCH: begin
          if (host_clock_stopped) begin
            host_force_core <= 1'b1;
            stop_hold       <= 1'b1;
          end
          if (host_core_selected) begin
            state      <= ENTER;
            wait_count <= '0;
          end
        end

        // One cycle with every enable low on each side of the BIST enable change
        ENTER: begin
          if (wait_count == 7'd1) begin
            bist_en <= 1'b1;
          end
          if (wait_count == 7'd3) begin
            state         <= MARCH;
            background    <= 1'b0;
            element       <= '0;
            address_count <= '0;
            phase         <= 1'b0;
          end
        end

        MARCH: begin
          bist_we   <= op_write;
          bist_addr <= op_address;
          bist_data <= op_data;
          for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
            bist_req[memory] <= !SHALLOW[memory] || !op_address[8];
          end
          // Background 1 reads the FIFO memory on port B, background 0 on port A.
          bist_req[Q_INDEX] <= op_write || !background;
          bist_b_req        <= !op_write && background;

          if (two_op && !phase) begin
            phase <= 1'b1;
          end else begin
            phase         <= 1'b0;
            address_count <= address_count + 9'd1;
          end
          if (element_last) begin
            element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
            if (element == 3'd5) begin
              background <= 1'b1;
            end
          end
          if (march_last) begin
            state      <= LEAVE;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          if (wait_count == 7'd2) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 7'd4) begin
            state           <= RELEASE;
            host_force_core <= 1'b0;
          end
        end

        // The force is dropped one cycle ahead of the select.
        RELEASE: begin
          state            <= RETURN;
          host_select_core <= 1'b0;
        end

        RETURN: begin
          if (!host_core_selected) begin
            state      <= FLUSH;
            flush      <= 1'b1;
            wait_count <= '0;
          end
        end

        // The read side stays stopped while the flush reaches the host domain.
        FLUSH: begin
          if (wait_count == 7'(FLUSH_HOLD - 1)) begin
            state    <= IDLE;
            stop_req <= stop_hold;
            busy     <= 1'b0;
            done     <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE STROBES
  // Read data reach the read registers two cycles after the request, and each wrapper compares its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1    <= 1'b0;
      expect_stage1  <= 1'b0;
      upper_stage1   <= 1'b0;
      port_b_stage1  <= 1'b0;
      bist_compare   <= '0;
      bist_b_compare <= 1'b0;
      bist_expect    <= 1'b0;
      bist_clear     <= 1'b0;
    end else begin
      read_stage1   <= bist_req[0] && !bist_we;
      expect_stage1 <= bist_data;
      upper_stage1  <= bist_addr[8];
      port_b_stage1 <= bist_b_req;
      for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
        bist_compare[memory] <= read_stage1 && (!SHALLOW[memory] || !upper_stage1);
      end
      bist_compare[Q_INDEX] <= read_stage1 && !port_b_stage1;
      bist_b_compare        <= read_stage1 && port_b_stage1;
      bist_expect           <= expect_stage1;
      bist_clear            <= (state == IDLE) && start;
    end
  end

  // CHECKS
  assert property (@(posedge clk) !(host_force_core && !host_select_core))
    else $error("port B clock forced without the select");

  // The enable of the last edge is kept in a flop that the unit reset clears, because $past on this
  // gated clock would carry the enable from before a reset to the first edge after it.
`ifndef SYNTHESIS
  logic enable_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= bist_en;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ((|bist_req) || bist_b_req) |=> bist_en == enable_last)
    else $error("BIST enable changed next to an access");
`endif

endmodule
