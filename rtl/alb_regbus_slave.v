// Register-bus end point: byte requests to whole-word register accesses.
module alb_regbus_slave (
  input  wire        clk,
  input  wire        rst,

  input  wire        cfg_req_valid,
  input  wire [7:0]  cfg_req_data,
  output reg         cfg_rsp_valid,
  output reg         cfg_rsp_error,
  output reg  [7:0]  cfg_rsp_data,

  output reg         word_write,       // one-cycle commit of a whole word
  output reg  [4:0]  word_write_addr,
  output reg  [31:0] word_write_data,
  input  wire        word_write_done,  // with word_write or up to four cycles after it
  input  wire        word_write_error,

  output wire [4:0]  word_read_addr,
  input  wire [31:0] word_read_data,
  input  wire        word_read_error
);

  // REQUEST CAPTURE
  reg        req_valid_q;
  reg [7:0]  req_data_q;
  reg        expect_data;
  reg [6:0]  command_addr;

  always @(posedge clk) begin
    req_data_q <= cfg_req_data;
    if (rst)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= cfg_req_valid;
  end

  wire command_beat = req_valid_q && !expect_data;
  wire data_beat    = req_valid_q && expect_data;
  wire read_beat    = command_beat && !req_data_q[7];

  always @(posedge clk) begin
    if (rst)
      expect_data <= 1'b0;
    else if (command_beat && req_data_q[7])
      expect_data <= 1'b1;
    else if (data_beat)
      expect_data <= 1'b0;
  end

  always @(posedge clk) begin
    if (command_beat)
      command_addr <= req_data_q[6:0];
  end

  // WRITE STAGING
  // The staged bytes are reset, so that a write of byte 3 alone right after
  // reset commits zeros in bytes 0 to 2 rather than power-up content.
  reg [23:0] staged;
  reg        write_pending;

  always @(posedge clk) begin
    if (rst) begin
      staged <= 24'd0;
    end else if (data_beat) begin
      case (command_addr[1:0])
        2'd0: staged[7:0]   <= req_data_q;
        2'd1: staged[15:8]  <= req_data_q;
        2'd2: staged[23:16] <= req_data_q;
        default: ;
      endcase
    end
  end

  always @(posedge clk) begin
    word_write_addr <= command_addr[6:2];
    word_write_data <= {req_data_q, staged};
    if (rst)
      word_write <= 1'b0;
    else
      word_write <= data_beat && command_addr[1:0] == 2'd3;
  end

  always @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (word_write_done)
      write_pending <= 1'b0;
    else if (word_write)
      write_pending <= 1'b1;
  end

  // READ SNAPSHOT
  reg [31:8] snapshot;
  reg        snapshot_error;

  assign word_read_addr = req_data_q[6:2];

  always @(posedge clk) begin
    if (rst) begin
      snapshot       <= 24'd0;
      snapshot_error <= 1'b0;
    end else if (read_beat && req_data_q[1:0] == 2'd0) begin
      snapshot       <= word_read_data[31:8];
      snapshot_error <= word_read_error;
    end
  end

  // RESPONSE
  reg        read_reply;
  reg        read_from_bus;
  reg [1:0]  read_byte;
  reg        read_error_now;
  reg [7:0]  read_word_now;
  reg [7:0]  read_byte_data;

  always @(posedge clk) begin
    read_byte      <= req_data_q[1:0];
    read_word_now  <= word_read_data[7:0];
    read_error_now <= word_read_error;
    if (rst) begin
      read_reply <= 1'b0;
    end else begin
      read_reply <= read_beat;
    end
  end

  always @(*) begin
    if (read_byte == 2'd0) begin
      read_byte_data = read_word_now;
      read_from_bus  = read_error_now;
    end else begin
      case (read_byte)
        2'd1:    read_byte_data = snapshot[15:8];
        2'd2:    read_byte_data = snapshot[23:16];
        default: read_byte_data = snapshot[31:24];
      endcase
      read_from_bus = snapshot_error;
    end
  end

  wire byte_write_reply = data_beat && command_addr[1:0] != 2'd3;

  always @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_data  <= 8'd0;
    end else if (read_reply) begin
      cfg_rsp_valid <= 1'b1;
      cfg_rsp_error <= read_from_bus;
      cfg_rsp_data  <= read_from_bus ? 8'd0 : read_byte_data;
    end else if (byte_write_reply) begin
      cfg_rsp_valid <= 1'b1;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_data  <= 8'd0;
    end else if ((write_pending || word_write) && word_write_done) begin
      cfg_rsp_valid <= 1'b1;
      cfg_rsp_error <= word_write_error;
      cfg_rsp_data  <= 8'd0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_data  <= 8'd0;
    end
  end

endmodule
