`timescale 1ns / 1ps

// SPI master, mode 0 at 20 MHz, for the chip's command frames.
module jrx_spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam realtime HALF = 25.0ns;

  realtime hold_time = 25.0ns;     // last rising edge to CS rise
  realtime gap_time  = 100.0ns;    // CS high between frames
  realtime setup_time = 25.0ns;    // CS fall to first rising edge
  realtime cs_rise_time = -1.0us;
  realtime clock_period = 8.477ns;   // core clock
  int frames = 0;

  // One process runs every frame, so that callers only post a request.
  // This keeps the callers small after Verilator inlines them. Both sides
  // wait on the same expression, which Verilator then checks only once.
  bit pending = 1'b0;
  logic [7:0] command;
  logic [15:0] address;
  logic [15:0] words [$];
  int cut = -1;
  bit reading = 1'b0;
  logic [15:0] result;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Core clock edge nearest to a time. Falling edges lie at whole periods,
  // rising edges half a period (rounded down to 1 ps) after them.
  function automatic realtime core_edge_near(input realtime at);
    longint period_ps;
    longint half_ps;
    longint at_ps;
    longint base_ps;
    period_ps = longint'(clock_period / 1ps);
    half_ps = period_ps / 2;
    at_ps = longint'(at / 1ps);
    base_ps = at_ps / period_ps * period_ps;
    if (at_ps - base_ps <= half_ps / 2)
      return base_ps * 1ps;
    if (at_ps - base_ps <= half_ps + (period_ps - half_ps) / 2)
      return (base_ps + half_ps) * 1ps;
    return (base_ps + period_ps) * 1ps;
  endfunction

  initial begin
    bit tx[$];
    bit rx[$];
    int length;
    realtime rise;
    forever begin
      while (!pending)
        @(pending);
      tx = {};
      for (int i = 7; i >= 0; i--)
        tx.push_back(command[i]);
      for (int i = 15; i >= 0; i--)
        tx.push_back(address[i]);
      if (reading) begin
        repeat (24)
          tx.push_back(1'b0);
      end else begin
        foreach (words[w])
          for (int i = 15; i >= 0; i--)
            tx.push_back(words[w][i]);
      end
      length = (cut >= 0 && cut < tx.size()) ? cut : tx.size();
      rx = {};

      // FRAME
      if ($realtime < cs_rise_time + gap_time)
        #(cs_rise_time + gap_time - $realtime);
      cs_n = 1'b0;
      mosi = (length > 0) ? tx[0] : 1'b0;
      #(setup_time);
      // Inside the frame SCLK falls, and MOSI changes, at the core clock edge
      // nearest to the middle of the bit (22.9 to 27.1 ns after the rise at
      // 8.477 ns), so that the falling edges add no time steps of their own.
      // The chip uses the rising edges only.
      for (int i = 0; i < length; i++) begin
        // the slave launched this bit on the previous rising edge
        rx.push_back(miso);
        sclk = 1'b1;
        rise = $realtime;
        if (i == length - 1) begin
          #(HALF);
          sclk = 1'b0;
          if (hold_time > HALF)
            #(hold_time - HALF);
        end else begin
          #(core_edge_near(rise + HALF) - rise);
          sclk = 1'b0;
          mosi = tx[i + 1];
          #(rise + 2 * HALF - $realtime);
        end
      end
      cs_n = 1'b1;
      mosi = 1'b0;
      cs_rise_time = $realtime;
      frames++;

      result = '0;
      if (reading && rx.size() == 48)
        for (int i = 0; i < 16; i++)
          result[15 - i] = rx[32 + i];
      pending = 1'b0;
    end
  end

  // COMMANDS
  task automatic raw(input logic [7:0] command_byte, input logic [15:0] frame_address,
                     input logic [15:0] data[$], input int cut_bits = -1);
    while (pending)
      @(pending);
    command = command_byte;
    address = frame_address;
    words = data;
    cut = cut_bits;
    reading = 1'b0;
    pending = 1'b1;
    while (pending)
      @(pending);
  endtask

  task automatic write(input logic [15:0] frame_address, input logic [15:0] data[$], input int cut_bits = -1);
    raw(8'h02, frame_address, data, cut_bits);
  endtask

  task automatic read(input logic [15:0] frame_address, output logic [15:0] data);
    while (pending)
      @(pending);
    command = 8'h03;
    address = frame_address;
    cut = -1;
    reading = 1'b1;
    pending = 1'b1;
    while (pending)
      @(pending);
    data = result;
  endtask

endmodule
