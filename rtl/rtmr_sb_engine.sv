// Sideband engine for one SBRX and SBTX pair on clk_quarter.
// The receiver samples the synchronized line in the middle of each 8N1 bit, removes the DLE STX and DLE ETX
// framing and the DLE stuffing, and writes the payload row by row into its receive area. The transmitter reads
// the payload row by row from its transmit area and sends it framed and stuffed. Both share one port into the
// buffer, which they use at most once in eight cycles.
module rtmr_sb_engine (
  input  logic        clk,
  input  logic        rst_n,

  // Serial lines
  input  logic        sbrx,
  output logic        sbtx,

  // Register access
  input  logic        reg_write,
  input  logic [1:0]  reg_index,
  input  logic [11:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic [11:0] bit_time,
  output logic [7:0]  rx_length,
  output logic [7:0]  tx_length,
  output logic [15:0] framing_errors,
  output logic [15:0] frames_dropped,
  output logic        rx_event,
  output logic        tx_event,

  // Buffer port
  output logic        mem_request,
  output logic        mem_write,
  output logic        mem_transmit_area,
  output logic [5:0]  mem_row,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant,
  input  logic        mem_rdata_valid,
  input  logic [63:0] mem_rdata
);

  localparam logic [7:0] DLE = 8'hFE;
  localparam logic [7:0] STX = 8'h40;
  localparam logic [7:0] ETX = 8'h80;
  localparam logic [6:0] MAX_PAYLOAD = 7'd120;
  localparam logic [11:0] BIT_TIME_RESET = 12'd250;
  localparam logic [11:0] BIT_TIME_MIN = 12'd8;

  localparam logic [1:0] REG_DIV = 2'd0;
  localparam logic [1:0] REG_RX_LEN = 2'd1;
  localparam logic [1:0] REG_TX_LEN = 2'd2;
  localparam logic [1:0] REG_COUNT = 2'd3;

  // Register writes
  logic        write_div;
  logic        write_rx_length;
  logic        write_tx_length;
  logic        clear_framing_errors;
  logic        clear_frames_dropped;
  logic [11:0] div_written;

  assign write_div = reg_write && reg_index == REG_DIV;
  assign write_rx_length = reg_write && reg_index == REG_RX_LEN && reg_wstrb != 4'd0;
  assign write_tx_length = reg_write && reg_index == REG_TX_LEN && reg_wstrb[0];
  assign clear_framing_errors = reg_write && reg_index == REG_COUNT && (reg_wstrb[0] || reg_wstrb[1]);
  assign clear_frames_dropped = reg_write && reg_index == REG_COUNT && (reg_wstrb[2] || reg_wstrb[3]);
  assign div_written[11:8] = reg_wstrb[1] ? reg_wdata[11:8] : bit_time[11:8];
  assign div_written[7:0] = reg_wstrb[0] ? reg_wdata[7:0] : bit_time[7:0];

  // Bit time, never below the minimum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_time <= BIT_TIME_RESET;
    end else if (write_div && div_written < BIT_TIME_MIN) begin
      bit_time <= BIT_TIME_MIN;
    end else if (write_div) begin
      bit_time <= div_written;
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Receiver

  localparam logic [2:0] RX_IDLE = 3'd0;
  localparam logic [2:0] RX_START = 3'd1;
  localparam logic [2:0] RX_DATA = 3'd2;
  localparam logic [2:0] RX_STOP = 3'd3;
  localparam logic [2:0] RX_BREAK = 3'd4;

  logic        rx_line;
  logic [2:0]  rx_state;
  logic [11:0] rx_timer;
  logic [2:0]  rx_bit;
  logic [7:0]  rx_shift;
  logic        rx_byte_valid;
  logic        rx_break;
  logic        rx_timer_done;

  rtmr_sync u_rx_sync (
    .clk (clk),
    .d   (sbrx),
    .q   (rx_line)
  );

  assign rx_timer_done = (rx_timer == 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_state <= RX_IDLE;
      rx_timer <= 12'd0;
      rx_bit <= 3'd0;
      rx_byte_valid <= 1'b0;
      rx_break <= 1'b0;
    end else begin
      rx_byte_valid <= 1'b0;
      rx_break <= 1'b0;
      if (!rx_timer_done) begin
        rx_timer <= rx_timer - 12'd1;
      end

      case (rx_state)
        RX_IDLE: begin
          if (!rx_line) begin
            rx_state <= RX_START;
            rx_timer <= {1'b0, bit_time[11:1]} - 12'd1;
          end
        end

        RX_START: begin
          if (rx_timer_done && rx_line) begin
            rx_state <= RX_IDLE;
          end else if (rx_timer_done) begin
            rx_state <= RX_DATA;
            rx_timer <= bit_time - 12'd1;
            rx_bit <= 3'd0;
          end
        end

        RX_DATA: begin
          if (rx_timer_done) begin
            rx_timer <= bit_time - 12'd1;
            rx_bit <= rx_bit + 3'd1;
            if (rx_bit == 3'd7) begin
              rx_state <= RX_STOP;
            end
          end
        end

        RX_STOP: begin
          if (rx_timer_done && rx_line) begin
            rx_state <= RX_IDLE;
            rx_byte_valid <= 1'b1;
          end else if (rx_timer_done) begin
            rx_state <= RX_BREAK;
            rx_break <= 1'b1;
          end
        end

        default: begin
          if (rx_line) begin
            rx_state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rx_state == RX_DATA && rx_timer_done) begin
      rx_shift <= {rx_line, rx_shift[7:1]};
    end
  end

  // Frame parser
  localparam logic [1:0] FRAME_OUT = 2'd0;
  localparam logic [1:0] FRAME_OUT_DLE = 2'd1;
  localparam logic [1:0] FRAME_IN = 2'd2;
  localparam logic [1:0] FRAME_IN_DLE = 2'd3;

  logic [1:0]  frame_state;
  logic [6:0]  frame_count;
  logic        frame_drop;
  logic [63:0] row_data;
  logic        rx_write_pending;
  logic [5:0]  rx_write_row;
  logic [2:0]  rx_write_bytes;
  logic        publish_pending;
  logic [7:0]  publish_length;
  logic        publish;

  // Byte actions
  logic frame_start;
  logic frame_store;
  logic frame_finish;
  logic frame_error;
  logic frame_overflow;
  logic count_framing_error;
  logic count_frame_dropped;

  always_comb begin
    frame_start = 1'b0;
    frame_store = 1'b0;
    frame_finish = 1'b0;
    frame_error = 1'b0;
    if (rx_byte_valid) begin
      case (frame_state)
        FRAME_OUT_DLE: frame_start = (rx_shift == STX);
        FRAME_IN: frame_store = (rx_shift != DLE);
        FRAME_IN_DLE: begin
          frame_store = (rx_shift == DLE);
          frame_finish = (rx_shift == ETX);
          frame_start = (rx_shift == STX);
          frame_error = (rx_shift != DLE) && (rx_shift != ETX);
        end
        default: frame_start = 1'b0;
      endcase
    end
    if (rx_break && (frame_state == FRAME_IN || frame_state == FRAME_IN_DLE)) begin
      frame_error = 1'b1;
    end
  end

  assign frame_overflow = frame_store && (frame_count == MAX_PAYLOAD);
  assign publish = publish_pending && !rx_write_pending && !write_rx_length;
  assign count_framing_error = frame_error || frame_overflow;
  assign count_frame_dropped = frame_finish && frame_count != 7'd0 && frame_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_OUT;
      frame_count <= 7'd0;
      frame_drop <= 1'b0;
      rx_write_pending <= 1'b0;
      publish_pending <= 1'b0;
      rx_length <= 8'd0;
      rx_event <= 1'b0;
      framing_errors <= 16'd0;
      frames_dropped <= 16'd0;
    end else begin
      rx_event <= 1'b0;

      // Framing state
      if (rx_break) begin
        frame_state <= FRAME_OUT;
      end else if (rx_byte_valid) begin
        case (frame_state)
          FRAME_OUT: frame_state <= (rx_shift == DLE) ? FRAME_OUT_DLE : FRAME_OUT;
          FRAME_OUT_DLE: frame_state <= (rx_shift == STX) ? FRAME_IN : (rx_shift == DLE) ? FRAME_OUT_DLE : FRAME_OUT;
          FRAME_IN: frame_state <= (rx_shift == DLE) ? FRAME_IN_DLE : frame_overflow ? FRAME_OUT : FRAME_IN;
          default: frame_state <= frame_start ? FRAME_IN : (frame_store && !frame_overflow) ? FRAME_IN : FRAME_OUT;
        endcase
      end

      // Payload bytes
      if (frame_start) begin
        frame_count <= 7'd0;
        frame_drop <= (rx_length != 8'd0) || publish_pending;
      end else if (frame_store && !frame_overflow) begin
        frame_count <= frame_count + 7'd1;
      end

      // Row writes into the receive area
      if (frame_store && !frame_overflow && !frame_drop && frame_count[2:0] == 3'd7) begin
        rx_write_pending <= 1'b1;
        rx_write_row <= {2'd0, frame_count[6:3]};
        rx_write_bytes <= 3'd0;
      end else if (frame_finish && !frame_drop && frame_count[2:0] != 3'd0) begin
        rx_write_pending <= 1'b1;
        rx_write_row <= {2'd0, frame_count[6:3]};
        rx_write_bytes <= frame_count[2:0];
      end else if (mem_grant && rx_write_pending) begin
        rx_write_pending <= 1'b0;
      end

      // End of frame
      // Counts stop at 0xFFFF. A clear that meets an event leaves 1, so that the event is kept.
      if (clear_frames_dropped) begin
        frames_dropped <= {15'd0, count_frame_dropped};
      end else if (count_frame_dropped && frames_dropped != 16'hFFFF) begin
        frames_dropped <= frames_dropped + 16'd1;
      end
      if (frame_finish && frame_count != 7'd0 && !frame_drop) begin
        publish_pending <= 1'b1;
        publish_length <= {1'b0, frame_count};
      end else if (publish) begin
        publish_pending <= 1'b0;
      end
      if (clear_framing_errors) begin
        framing_errors <= {15'd0, count_framing_error};
      end else if (count_framing_error && framing_errors != 16'hFFFF) begin
        framing_errors <= framing_errors + 16'd1;
      end

      // A register write wins over a frame completing in the same cycle
      if (write_rx_length) begin
        rx_length <= 8'd0;
      end else if (publish) begin
        rx_length <= publish_length;
        rx_event <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_row_byte
    always_ff @(posedge clk) begin
      if (frame_store && frame_count[2:0] == 3'(lane)) begin
        row_data[8*lane+7:8*lane] <= rx_shift;
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Transmitter

  localparam logic [2:0] TX_IDLE = 3'd0;
  localparam logic [2:0] TX_OPEN_DLE = 3'd1;
  localparam logic [2:0] TX_OPEN_STX = 3'd2;
  localparam logic [2:0] TX_PAYLOAD = 3'd3;
  localparam logic [2:0] TX_STUFF = 3'd4;
  localparam logic [2:0] TX_CLOSE_DLE = 3'd5;
  localparam logic [2:0] TX_CLOSE_ETX = 3'd6;
  localparam logic [2:0] TX_FINISH = 3'd7;

  logic [2:0]  tx_state;
  logic [7:0]  tx_index;
  logic        tx_row_valid;
  logic [63:0] tx_row_data;
  logic        tx_read_pending;
  logic        tx_read_waiting;
  logic [7:0]  payload_byte;
  logic        serializer_busy;
  logic        load;
  logic [7:0]  load_byte;
  logic        advance;
  logic        tx_clear;

  assign payload_byte = tx_row_data[8*tx_index[2:0]+:8];
  assign tx_clear = (tx_state == TX_FINISH) && !serializer_busy;

  // Next byte for the serializer
  always_comb begin
    load = 1'b0;
    load_byte = DLE;
    advance = 1'b0;
    if (!serializer_busy) begin
      case (tx_state)
        TX_OPEN_DLE: load = 1'b1;
        TX_OPEN_STX: begin
          load = 1'b1;
          load_byte = STX;
        end
        TX_PAYLOAD: begin
          load = tx_row_valid;
          load_byte = payload_byte;
          advance = tx_row_valid && (payload_byte != DLE);
        end
        TX_STUFF: begin
          load = 1'b1;
          advance = 1'b1;
        end
        TX_CLOSE_DLE: load = 1'b1;
        TX_CLOSE_ETX: begin
          load = 1'b1;
          load_byte = ETX;
        end
        default: load = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      tx_index <= 8'd0;
      tx_row_valid <= 1'b0;
      tx_read_pending <= 1'b0;
      tx_read_waiting <= 1'b0;
      tx_length <= 8'd0;
      tx_event <= 1'b0;
    end else begin
      tx_event <= 1'b0;

      case (tx_state)
        TX_IDLE: begin
          tx_index <= 8'd0;
          tx_row_valid <= 1'b0;
          if (tx_length != 8'd0) begin
            tx_state <= TX_OPEN_DLE;
          end
        end
        TX_OPEN_DLE: begin
          if (load) begin
            tx_state <= TX_OPEN_STX;
          end
        end
        TX_OPEN_STX: begin
          if (load) begin
            tx_state <= TX_PAYLOAD;
          end
        end
        TX_PAYLOAD: begin
          if (load && !advance) begin
            tx_state <= TX_STUFF;
          end
        end
        TX_STUFF: begin
          tx_state <= TX_STUFF;
        end
        TX_CLOSE_DLE: begin
          if (load) begin
            tx_state <= TX_CLOSE_ETX;
          end
        end
        TX_CLOSE_ETX: begin
          if (load) begin
            tx_state <= TX_FINISH;
          end
        end
        TX_FINISH: begin
          if (tx_clear) begin
            tx_state <= TX_IDLE;
            tx_event <= 1'b1;
          end
        end
        default: tx_state <= TX_IDLE;
      endcase

      // Payload position
      if (advance) begin
        tx_index <= tx_index + 8'd1;
        if (tx_index + 8'd1 == tx_length) begin
          tx_state <= TX_CLOSE_DLE;
        end else begin
          tx_state <= TX_PAYLOAD;
        end
      end

      // Row fetch from the transmit area
      if (tx_state == TX_PAYLOAD && !tx_row_valid && !tx_read_pending && !tx_read_waiting) begin
        tx_read_pending <= 1'b1;
      end else if (mem_grant && !rx_write_pending) begin
        tx_read_pending <= 1'b0;
      end
      if (mem_grant && !rx_write_pending) begin
        tx_read_waiting <= 1'b1;
      end else if (mem_rdata_valid) begin
        tx_read_waiting <= 1'b0;
      end
      if (advance && tx_index[2:0] == 3'd7) begin
        tx_row_valid <= 1'b0;
      end else if (mem_rdata_valid) begin
        tx_row_valid <= 1'b1;
      end

      // The engine's own clear wins over a register write in the same cycle
      if (tx_clear) begin
        tx_length <= 8'd0;
      end else if (write_tx_length && tx_length == 8'd0) begin
        tx_length <= reg_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rdata_valid) begin
      tx_row_data <= mem_rdata;
    end
  end

  // Serializer, start bit, eight data bits, stop bit
  logic [8:0]  serial_shift;
  logic [3:0]  serial_count;
  logic [11:0] serial_timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serializer_busy <= 1'b0;
      serial_count <= 4'd0;
      serial_timer <= 12'd0;
      sbtx <= 1'b1;
    end else if (load) begin
      serializer_busy <= 1'b1;
      serial_count <= 4'd9;
      serial_timer <= bit_time - 12'd1;
      sbtx <= 1'b0;
    end else if (serializer_busy && serial_timer != 12'd0) begin
      serial_timer <= serial_timer - 12'd1;
    end else if (serializer_busy && serial_count == 4'd0) begin
      serializer_busy <= 1'b0;
    end else if (serializer_busy) begin
      serial_count <= serial_count - 4'd1;
      serial_timer <= bit_time - 12'd1;
      sbtx <= serial_shift[0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      serial_shift <= {1'b1, load_byte};
    end else if (serializer_busy && serial_timer == 12'd0) begin
      serial_shift <= {1'b1, serial_shift[8:1]};
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Buffer port, receive writes first, then a quiet time of seven cycles after every grant

  logic [2:0] mem_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_quiet <= 3'd0;
    end else if (mem_grant) begin
      mem_quiet <= 3'd7;
    end else if (mem_quiet != 3'd0) begin
      mem_quiet <= mem_quiet - 3'd1;
    end
  end

  assign mem_request = (rx_write_pending || tx_read_pending) && mem_quiet == 3'd0;
  assign mem_write = rx_write_pending;
  assign mem_transmit_area = !rx_write_pending;
  assign mem_row = rx_write_pending ? rx_write_row : {1'b0, tx_index[7:3]};
  // Bytes after the end of a frame are written as zeros
  logic [7:0] write_byte_keep;

  assign write_byte_keep = (rx_write_bytes == 3'd0) ? 8'hFF : ~(8'hFF << rx_write_bytes);

  for (genvar lane = 0; lane < 8; lane++) begin : gen_write_byte
    assign mem_wdata[8*lane+7:8*lane] = write_byte_keep[lane] ? row_data[8*lane+7:8*lane] : 8'd0;
  end

endmodule
