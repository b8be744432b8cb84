module config_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [31:0] cfg_in_data,
  input  wire        cfg_in_valid,
  input  wire        cfg_in_last,
  output wire        cfg_in_ready,
  output wire [31:0] cfg_out_data,
  output wire        cfg_out_valid,
  output wire        cfg_out_last,
  input  wire        cfg_out_ready,
  input  wire        aligned,
  input  wire        primed,
  input  wire [3:0]  lane_ready,
  input  wire [15:0] stream_locked,
  input  wire [63:0] stream_of_lane,
  input  wire        underflow,
  input  wire        realign,
  input  wire [3:0]  elastic_overflow,
  input  wire [3:0]  elastic_warn,
  output wire [12:0] am_spacing,
  output wire [16:0] setpoint,
  output wire        force_realign
);

  localparam [3:0] OP_WRITE = 4'd1;
  localparam [3:0] OP_READ = 4'd2;

  localparam [7:0] STATUS_DONE = 8'd0;
  localparam [7:0] STATUS_NO_REGISTER = 8'd1;
  localparam [7:0] STATUS_UNKNOWN_OP = 8'd2;
  localparam [7:0] STATUS_WRONG_LENGTH = 8'd3;

  localparam [3:0] ADDRESS_ID = 4'h0;
  localparam [3:0] ADDRESS_CONTROL = 4'h1;
  localparam [3:0] ADDRESS_AM_SPACING = 4'h2;
  localparam [3:0] ADDRESS_SETPOINT = 4'h3;
  localparam [3:0] ADDRESS_STATUS = 4'h4;
  localparam [3:0] ADDRESS_LOCK = 4'h5;
  localparam [3:0] ADDRESS_LANE_MAP_LO = 4'h6;
  localparam [3:0] ADDRESS_LANE_MAP_HI = 4'h7;
  localparam [3:0] ADDRESS_UNDERFLOW_COUNT = 4'h8;
  localparam [3:0] ADDRESS_REALIGN_COUNT = 4'h9;
  localparam [3:0] ADDRESS_ELASTIC_EVENTS = 4'hA;

  localparam [31:0] BLOCK_ID = 32'h4C42_0001;

  reg         in_ready;
  reg         busy;
  wire        take;
  wire        take_last;
  reg         word_valid;
  reg         word_last;
  reg  [31:0] word;
  reg  [1:0]  word_count;
  wire        header_load;
  wire        header_clock;
  wire        data_load;
  wire        data_clock;
  reg  [3:0]  request_op;
  reg  [11:0] request_tag;
  reg  [3:0]  register_index;
  reg         request_write;
  reg         request_read;
  reg         request_address_ok;
  reg  [16:0] request_data;
  reg  [15:0] request_data_next;
  reg  [1:0]  request_length;
  reg         request_complete;
  wire        op_known;
  wire        length_ok;
  wire        address_ok;
  reg  [7:0]  status;
  wire        execute_write;
  wire        execute_read;
  wire        spacing_load;
  wire        setpoint_load;
  wire        underflow_write;
  wire        realign_write;
  wire        spacing_clock;
  wire        setpoint_clock;
  wire        underflow_load;
  wire        underflow_clock;
  wire        realign_load;
  wire        realign_clock;
  reg  [31:0] register_value;
  reg  [12:0] am_spacing_reg;
  reg  [16:0] setpoint_reg;
  reg  [15:0] underflow_count;
  reg  [15:0] realign_count;
  reg  [3:0]  overflow_events;
  reg  [3:0]  warn_events;
  reg         force_realign_reg;
  wire [3:0]  overflow_clear;
  wire [3:0]  warn_clear;
  reg         out_valid;
  reg         out_last;
  reg  [31:0] out_data;
  reg  [31:0] read_value;
  wire        read_load;
  wire        read_clock;
  wire        reply_load;
  wire        reply_clock;
  wire        reply_taken;
  wire        reply_done;

  // request handshake
  assign take = cfg_in_valid & in_ready;
  assign take_last = take & cfg_in_last;
  assign reply_taken = out_valid & cfg_out_ready;
  assign reply_done = reply_taken & out_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      in_ready <= 1'b0;
    end else if (take_last) begin
      busy <= 1'b1;
      in_ready <= 1'b0;
    end else if (reply_done) begin
      busy <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      in_ready <= ~busy;
    end
  end

  // input register
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word <= 32'd0;
    end else begin
      word_valid <= take;
      word_last <= cfg_in_last;
      word <= cfg_in_data;
    end
  end

  // packet parser
  always @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      request_length <= 2'd0;
      request_complete <= 1'b0;
    end else begin
      request_complete <= word_valid & word_last;
      if (word_valid) begin
        if (word_last) begin
          word_count <= 2'd0;
          request_length <= word_count + 2'd1;
        end else if (word_count != 2'd2) begin
          word_count <= word_count + 2'd1;
        end
      end
    end
  end

  // request header
  assign header_load = ~rst_n | (word_valid & (word_count == 2'd0));

  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always @(posedge header_clock) begin
    if (!rst_n) begin
      request_op <= 4'd0;
      request_tag <= 12'd0;
      register_index <= 4'd0;
      request_write <= 1'b0;
      request_read <= 1'b0;
      request_address_ok <= 1'b0;
    end else begin
      request_op <= word[31:28];
      request_tag <= word[27:16];
      register_index <= word[3:0];
      request_write <= (word[31:28] == OP_WRITE);
      request_read <= (word[31:28] == OP_READ);
      request_address_ok <= (word[15:0] <= {12'd0, ADDRESS_ELASTIC_EVENTS});
    end
  end

  // request data
  assign data_load = ~rst_n | (word_valid & (word_count == 2'd1));

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always @(posedge data_clock) begin
    if (!rst_n) begin
      request_data <= 17'd0;
      request_data_next <= 16'd0;
    end else begin
      request_data <= word[16:0];
      request_data_next <= (word[15:0] == 16'hFFFF) ? 16'hFFFF : word[15:0] + 16'd1;
    end
  end

  // request check
  // request_length 3 stands for three words or more
  assign op_known = request_write | request_read;
  assign length_ok = request_write ? (request_length == 2'd2) : (request_length == 2'd1);
  assign address_ok = request_address_ok;

  always @(*) begin
    if (!op_known)
      status = STATUS_UNKNOWN_OP;
    else if (!length_ok)
      status = STATUS_WRONG_LENGTH;
    else if (!address_ok)
      status = STATUS_NO_REGISTER;
    else
      status = STATUS_DONE;
  end

  assign execute_write = request_complete & op_known & length_ok & address_ok & request_write;
  assign execute_read = request_complete & op_known & length_ok & address_ok & request_read;

  // register read
  always @(*) begin
    case (register_index)
      ADDRESS_ID:              register_value = BLOCK_ID;
      ADDRESS_AM_SPACING:      register_value = {19'd0, am_spacing_reg};
      ADDRESS_SETPOINT:        register_value = {15'd0, setpoint_reg};
      ADDRESS_STATUS:          register_value = {24'd0, lane_ready, 2'b00, primed, aligned};
      ADDRESS_LOCK:            register_value = {16'd0, stream_locked};
      ADDRESS_LANE_MAP_LO:     register_value = stream_of_lane[31:0];
      ADDRESS_LANE_MAP_HI:     register_value = stream_of_lane[63:32];
      ADDRESS_UNDERFLOW_COUNT: register_value = {16'd0, underflow_count};
      ADDRESS_REALIGN_COUNT:   register_value = {16'd0, realign_count};
      ADDRESS_ELASTIC_EVENTS:  register_value = {20'd0, warn_events, 4'd0, overflow_events};
      default:                 register_value = 32'd0;
    endcase
  end

  // control and settings
  assign spacing_load = ~rst_n | (execute_write & (register_index == ADDRESS_AM_SPACING));
  assign setpoint_load = ~rst_n | (execute_write & (register_index == ADDRESS_SETPOINT));

  always @(posedge clk) begin
    if (!rst_n)
      force_realign_reg <= 1'b0;
    else
      force_realign_reg <= execute_write & (register_index == ADDRESS_CONTROL) & request_data[0];
  end

  clock_gate u_spacing_gate (
    .clk     (clk),
    .enable  (spacing_load),
    .scan_en (scan_en),
    .gclk    (spacing_clock)
  );

  always @(posedge spacing_clock) begin
    if (!rst_n)
      am_spacing_reg <= 13'd4096;
    else
      am_spacing_reg <= request_data[12:0];
  end

  clock_gate u_setpoint_gate (
    .clk     (clk),
    .enable  (setpoint_load),
    .scan_en (scan_en),
    .gclk    (setpoint_clock)
  );

  always @(posedge setpoint_clock) begin
    if (!rst_n)
      setpoint_reg <= 17'd32768;
    else
      setpoint_reg <= request_data[16:0];
  end

  // event counters
  // A write in the cycle of a counted event stores the written value plus one.
  assign underflow_write = execute_write & (register_index == ADDRESS_UNDERFLOW_COUNT);
  assign underflow_load = ~rst_n | underflow_write | (underflow & (underflow_count != 16'hFFFF));

  clock_gate u_underflow_gate (
    .clk     (clk),
    .enable  (underflow_load),
    .scan_en (scan_en),
    .gclk    (underflow_clock)
  );

  always @(posedge underflow_clock) begin
    if (!rst_n) begin
      underflow_count <= 16'd0;
    end else if (underflow_write) begin
      if (underflow)
        underflow_count <= request_data_next;
      else
        underflow_count <= request_data[15:0];
    end else begin
      underflow_count <= underflow_count + 16'd1;
    end
  end

  assign realign_write = execute_write & (register_index == ADDRESS_REALIGN_COUNT);
  assign realign_load = ~rst_n | realign_write | (realign & (realign_count != 16'hFFFF));

  clock_gate u_realign_gate (
    .clk     (clk),
    .enable  (realign_load),
    .scan_en (scan_en),
    .gclk    (realign_clock)
  );

  always @(posedge realign_clock) begin
    if (!rst_n) begin
      realign_count <= 16'd0;
    end else if (realign_write) begin
      if (realign)
        realign_count <= request_data_next;
      else
        realign_count <= request_data[15:0];
    end else begin
      realign_count <= realign_count + 16'd1;
    end
  end

  // elastic events, write 1 to clear
  assign overflow_clear = (execute_write & (register_index == ADDRESS_ELASTIC_EVENTS)) ? request_data[3:0] : 4'd0;
  assign warn_clear = (execute_write & (register_index == ADDRESS_ELASTIC_EVENTS)) ? request_data[11:8] : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_events <= 4'd0;
      warn_events <= 4'd0;
    end else begin
      overflow_events <= (overflow_events & ~overflow_clear) | elastic_overflow;
      warn_events <= (warn_events & ~warn_clear) | elastic_warn;
    end
  end

  // reply stream
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (request_complete) begin
      out_valid <= 1'b1;
      out_last <= ~execute_read;
    end else if (reply_taken) begin
      if (out_last) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end else begin
        out_last <= 1'b1;
      end
    end
  end

  // reply words
  assign read_load = ~rst_n | request_complete;
  assign reply_load = ~rst_n | request_complete | reply_taken;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always @(posedge read_clock) begin
    if (!rst_n)
      read_value <= 32'd0;
    else
      read_value <= register_value;
  end

  clock_gate u_reply_gate (
    .clk     (clk),
    .enable  (reply_load),
    .scan_en (scan_en),
    .gclk    (reply_clock)
  );

  always @(posedge reply_clock) begin
    if (!rst_n)
      out_data <= 32'd0;
    else if (request_complete)
      out_data <= {request_op, request_tag, 8'd0, status};
    else if (out_last)
      out_data <= 32'd0;
    else
      out_data <= read_value;
  end

  // The internal reset asserts without a clock edge, while in_ready clears only at the next one, so
  // the port would take a word at the first edge of a reset into logic that is already cleared.
  assign cfg_in_ready = in_ready & rst_n;
  assign cfg_out_data = out_data;
  assign cfg_out_valid = out_valid;
  assign cfg_out_last = out_last;
  assign am_spacing = am_spacing_reg;
  assign setpoint = setpoint_reg;
  assign force_realign = force_realign_reg;

endmodule
