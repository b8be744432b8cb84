module lane_rx #(
  parameter DEPTH = 12,
  parameter CENTRE = 3
) (
  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire [99:0] serdes_data,
  input  wire        serdes_valid,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  output wire [99:0] word_data,
  output wire        word_valid,
  output wire        lane_ready,
  output wire [4:0]  fill,
  output wire        overflow,
  output wire        warn,
  output wire        centred
);

  // pointers count modulo SPAN in a cyclic gray code
  localparam SPAN = 2 * DEPTH;
  localparam WIDTH = (SPAN > 16) ? 5 : ((SPAN > 8) ? 4 : 3);
  localparam OFFSET = ((1 << WIDTH) - SPAN) / 2;
  localparam LIMIT = OFFSET + SPAN - 1;
  localparam [WIDTH-1:0] FIRST = OFFSET[WIDTH-1:0];
  localparam [WIDTH-1:0] LAST = LIMIT[WIDTH-1:0];
  localparam [WIDTH-1:0] ENTRIES = DEPTH[WIDTH-1:0];
  localparam [WIDTH:0] WRAP = SPAN[WIDTH:0];

  // A word can be overwritten DEPTH lane cycles after its write, and it becomes
  // visible up to 3.85 cycles after it, so it is safe to read for DEPTH - 4
  // cycles after it becomes visible. The reads start once CENTRE + 1 words are
  // visible, so that the fill can fall as well as rise. The warning comes two
  // cycles before the limit, but no nearer the centre than two cycles, since a
  // synchronizer that takes a bit an edge early or late moves a word's wait by
  // one; at depths 4 and 6 that puts the warning at the limit itself.
  localparam LIMIT_AGE = DEPTH - 3;
  localparam WARN_SOON = (DEPTH - 5 > CENTRE + 2) ? DEPTH - 5 : CENTRE + 2;
  localparam WARN_AGE = (WARN_SOON > LIMIT_AGE) ? LIMIT_AGE : WARN_SOON;
  localparam [WIDTH-1:0] START_FILL = CENTRE + 1;

  localparam SETTLE = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;
  localparam DONE = 2'd3;

  function [WIDTH-1:0] to_gray;
    input [WIDTH-1:0] code;
    begin
      to_gray = code ^ (code >> 1);
    end
  endfunction

  function [WIDTH-1:0] from_gray;
    input [WIDTH-1:0] gray;
    integer step;
    begin
      from_gray[WIDTH-1] = gray[WIDTH-1];
      for (step = WIDTH - 2; step >= 0; step = step - 1)
        from_gray[step] = from_gray[step + 1] ^ gray[step];
    end
  endfunction

  function [WIDTH-1:0] next_code;
    input [WIDTH-1:0] code;
    begin
      if (code == LAST)
        next_code = FIRST;
      else
        next_code = code + 1'b1;
    end
  endfunction

  function [WIDTH-1:0] distance;
    input [WIDTH-1:0] ahead;
    input [WIDTH-1:0] behind;
    reg [WIDTH:0] difference;
    begin
      difference = {1'b0, ahead} - {1'b0, behind};
      if (difference[WIDTH])
        difference = difference + WRAP;
      distance = difference[WIDTH-1:0];
    end
  endfunction

  // the word at the read pointer was visible at this write pointer
  function waiting;
    input [WIDTH-1:0] code;
    input [WIDTH-1:0] read;
    reg [WIDTH-1:0] ahead;
    begin
      ahead = distance(code, read);
      waiting = (ahead != {WIDTH{1'b0}}) & (ahead <= ENTRIES);
    end
  endfunction

  function [DEPTH-1:0] select_of;
    input [WIDTH-1:0] code;
    reg [WIDTH-1:0] count;
    begin
      count = code - FIRST;
      if (count >= ENTRIES)
        count = count - ENTRIES;
      select_of = {{(DEPTH-1){1'b0}}, 1'b1} << count;
    end
  endfunction

  wire             rx_reset_n;
  reg              input_valid;
  reg  [99:0]      input_data;
  reg              lane_status;
  reg              lane_release;
  wire             lane_clear;
  wire             rx_flush_req;
  reg              flush_ack;
  wire             write_clear;
  wire             write_enable;
  reg  [WIDTH-1:0] write_code;
  reg  [WIDTH-1:0] write_gray;
  reg  [DEPTH-1:0] write_select;
  wire [DEPTH-1:0] entry_clk;
  wire [DEPTH*100-1:0] entry_data;

  wire [WIDTH-1:0] core_write_gray;
  wire             core_lane_status;
  wire             core_flush_ack;
  reg  [1:0]       flush_state;
  reg  [3:0]       settle_count;
  reg              flush_req;
  wire             flush_done;
  reg  [1:0]       status_history;
  wire             lane_active;
  reg              lane_started;
  wire             lane_start;
  wire [WIDTH-1:0] core_write_code;
  wire [WIDTH-1:0] visible;
  wire             readable;
  wire             core_read;
  reg  [WIDTH-1:0] read_code;
  reg  [WIDTH-1:0] read_gray;
  reg  [DEPTH-1:0] read_select;
  reg  [WIDTH-1:0] resync_code;
  reg  [WIDTH*LIMIT_AGE-1:0] history;
  wire [WIDTH*LIMIT_AGE+WIDTH-1:0] shifted;
  wire [WIDTH-1:0] warn_code;
  wire             expired;
  wire             crowded;
  wire             lapped;
  reg              running;
  reg              overflow_pulse;
  reg  [99:0]      read_word;
  reg  [99:0]      word_data_reg;
  reg              word_valid_reg;
  reg              lane_ready_reg;
  reg  [4:0]       fill_reg;
  reg              warn_reg;
  integer          index;

  // lane reset
  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_reset_n)
  );

  // input register
  always @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      input_valid <= 1'b0;
      input_data <= 100'd0;
    end else begin
      input_valid <= serdes_valid;
      input_data <= serdes_data;
    end
  end

  // lane status
  // The write pointer is cleared at the first edge out of reset, at least two
  // edges after lane_status was raised, so the core always sees the status no
  // later than the pointer jump. The status drops one edge after the clear.
  always @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      lane_status <= 1'b1;
      lane_release <= 1'b0;
    end else begin
      lane_status <= lane_status & ~lane_release;
      lane_release <= lane_status & ~lane_release;
    end
  end

  assign lane_clear = rx_reset_n & lane_status & ~lane_release;

  // flush handshake, rx side
  sync_cell u_flush_req_sync (
    .clk (rx_clk),
    .d   (flush_req),
    .q   (rx_flush_req)
  );

  // The acknowledge holds through a lane reset and follows the request again
  // from the first edge out, so a drop never reaches the core ahead of
  // lane_status and cannot end a flush while the status is still in flight.
  always @(posedge rx_clk) begin
    if (rx_reset_n)
      flush_ack <= rx_flush_req;
  end

  // write pointer
  // Cleared by lane_clear rather than by the lane reset itself (see above),
  // and on every edge of a flush.
  assign write_clear = lane_clear | rx_flush_req;
  assign write_enable = input_valid & ~rx_flush_req;

  always @(posedge rx_clk) begin
    if (write_clear) begin
      write_code <= FIRST;
      write_gray <= to_gray(FIRST);
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (write_enable) begin
      write_code <= next_code(write_code);
      write_gray <= to_gray(next_code(write_code));
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // elastic buffer entries
  // Entries have no reset and keep their words through both resets, because
  // the core may still be reading one until it sees the lane status. The
  // pointers alone decide which entries hold valid words.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
      reg [99:0] word;

      clock_gate u_gate (
        .clk     (rx_clk),
        .enable  (write_enable & write_select[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk[entry])
      );

      always @(posedge entry_clk[entry]) begin
        word <= input_data;
      end

      assign entry_data[entry*100 +: 100] = word;
    end
  endgenerate

  // crossings into core
  genvar position;
  generate
    for (position = 0; position < WIDTH; position = position + 1) begin : write_sync
      sync_cell u_sync (
        .clk (core_clk),
        .d   (write_gray[position]),
        .q   (core_write_gray[position])
      );
    end
  endgenerate

  sync_cell u_status_sync (
    .clk (core_clk),
    .d   (lane_status),
    .q   (core_lane_status)
  );

  sync_cell u_flush_ack_sync (
    .clk (core_clk),
    .d   (flush_ack),
    .q   (core_flush_ack)
  );

  // flush handshake, core side
  // The request waits sixteen cycles after a core reset with flush_req low,
  // so that an acknowledge still in flight from an earlier flush has dropped
  // and cannot be taken as the answer to this one. It also waits while the
  // lane is in reset, because the acknowledge holds through a lane reset and
  // is undefined until the lane's first release after power-up.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_state <= SETTLE;
      settle_count <= 4'd0;
      flush_req <= 1'b0;
    end else begin
      case (flush_state)
        SETTLE: begin
          if (settle_count != 4'd15) begin
            settle_count <= settle_count + 4'd1;
          end else if (!core_flush_ack && !core_lane_status) begin
            flush_state <= REQUEST;
            flush_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_flush_ack) begin
            flush_state <= RELEASE;
            flush_req <= 1'b0;
          end
        end
        RELEASE: begin
          if (!core_flush_ack)
            flush_state <= DONE;
        end
        default: begin
          flush_state <= DONE;
        end
      endcase
    end
  end

  assign flush_done = (flush_state == DONE) | ((flush_state == RELEASE) & ~core_flush_ack);

  // lane status hold
  always @(posedge core_clk) begin
    if (!core_rst_n)
      status_history <= 2'b11;
    else
      status_history <= {status_history[0], core_lane_status};
  end

  assign lane_active = flush_done & ~core_lane_status & ~status_history[0] & ~status_history[1];

  // read start
  // Words written between the release and the first active cycle are
  // dropped: the read pointer starts at the visible write pointer, so the
  // lane begins empty instead of carrying that backlog at full rate.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      lane_started <= 1'b0;
    else
      lane_started <= lane_active;
  end

  assign lane_start = lane_active & ~lane_started;

  // read decision
  assign core_write_code = from_gray(core_write_gray);
  assign visible = distance(core_write_code, read_code);
  assign readable = (core_write_gray != read_gray);
  assign expired = waiting(history[WIDTH*(LIMIT_AGE-1) +: WIDTH], read_code);
  assign shifted = {history, core_write_code};
  assign warn_code = shifted[WIDTH*WARN_AGE +: WIDTH];
  assign crowded = waiting(warn_code, read_code);
  assign lapped = lane_started & lane_active & (expired | (visible > ENTRIES));
  assign core_read = lane_active & lane_started & readable & (running | (visible >= START_FILL))
                   & ~lapped & ~overflow_pulse;

  // visible pointer history
  // Words dropped at a start are behind the read pointer, so the history is
  // loaded with the start pointer rather than kept from before it.
  always @(posedge core_clk) begin
    if (!lane_active || lane_start)
      history <= {LIMIT_AGE{core_write_code}};
    else
      history <= shifted[WIDTH*LIMIT_AGE-1:0];
  end

  // centring
  always @(posedge core_clk) begin
    if (!core_rst_n || !lane_active || lane_start || overflow_pulse)
      running <= 1'b0;
    else if (core_read)
      running <= 1'b1;
  end

  // overflow
  // A word left unread for LIMIT_AGE cycles after it became visible may have
  // been overwritten, so it is not read. The read pointer then skips to the
  // write pointer seen in the cycle before, which empties the buffer and ends
  // the overflow in one pulse, and the reads wait for the centre again.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_pulse <= 1'b0;
      resync_code <= FIRST;
    end else begin
      overflow_pulse <= lapped & ~overflow_pulse;
      resync_code <= core_write_code;
    end
  end

  // read pointer
  always @(posedge core_clk) begin
    if (!core_rst_n || !lane_active) begin
      read_code <= FIRST;
      read_gray <= to_gray(FIRST);
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (lane_start) begin
      read_code <= core_write_code;
      read_gray <= to_gray(core_write_code);
      read_select <= select_of(core_write_code);
    end else if (overflow_pulse) begin
      read_code <= resync_code;
      read_gray <= to_gray(resync_code);
      read_select <= select_of(resync_code);
    end else if (core_read) begin
      read_code <= next_code(read_code);
      read_gray <= to_gray(next_code(read_code));
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // read mux
  always @(*) begin
    read_word = 100'd0;
    for (index = 0; index < DEPTH; index = index + 1)
      read_word = read_word | (entry_data[index*100 +: 100] & {100{read_select[index] & core_read}});
  end

  // output registers
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_data_reg <= 100'd0;
      word_valid_reg <= 1'b0;
      lane_ready_reg <= 1'b0;
      fill_reg <= 5'd0;
    end else begin
      word_data_reg <= read_word;
      word_valid_reg <= core_read;
      lane_ready_reg <= lane_active;
      if (lane_started & lane_active & ~overflow_pulse)
        fill_reg <= {{(5-WIDTH){1'b0}}, visible} - {4'd0, core_read};
      else
        fill_reg <= 5'd0;
    end
  end

  // occupancy warning
  always @(posedge core_clk) begin
    if (!core_rst_n)
      warn_reg <= 1'b0;
    else
      warn_reg <= lane_started & lane_active & ~overflow_pulse & (crowded | lapped);
  end

  assign word_data = word_data_reg;
  assign word_valid = word_valid_reg;
  assign lane_ready = lane_ready_reg;
  assign fill = fill_reg;
  assign overflow = overflow_pulse;
  assign warn = warn_reg;
  assign centred = running;

endmodule
