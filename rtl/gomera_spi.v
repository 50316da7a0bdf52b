// ----------------------------------------------------------------------------
// gomera_spi.v  SPI mode-0 slave for the register port
// ----------------------------------------------------------------------------

module gomera_spi (
  input  wire        clk,
  input  wire        chip_rst_n,
  input  wire        sck_clk,
  input  wire        sck_rst_n,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        register_request_valid,
  output wire        register_request_write,
  output wire [6:0]  register_request_addr,
  output wire [31:0] register_request_wdata,
  input  wire        register_response_valid,
  input  wire [31:0] register_response_data
);

  // ==========================================================================
  // SCK domain: bit counter and shift register
  // ==========================================================================

  // Edge n of a frame is the SCK rising edge with edge_count == n-1
  reg  [5:0]  edge_count;
  reg  [31:0] shift;
  wire        edge_8;
  wire        edge_16;
  wire        edge_48;

  assign edge_8  = (edge_count == 6'd7);
  assign edge_16 = (edge_count == 6'd15);
  assign edge_48 = (edge_count == 6'd47);

  reg  [31:0] read_hold;
  reg         acknowledge_toggle;
  reg         request_toggle;
  reg         held_write;
  wire        acknowledge_sck;
  wire        read_ready;
  wire [31:0] load_value;

  // Read data, or zero for a write and for a read that the CLK side has not
  // answered

  assign read_ready = ~held_write & (acknowledge_sck == request_toggle);
  assign load_value = read_ready ? read_hold : 32'd0;

  always @(posedge sck_clk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      edge_count <= 6'd0;
      shift      <= 32'd0;
    end else begin
      if (edge_count != 6'd48) begin
        edge_count <= edge_count + 6'd1;
      end
      if (edge_16) begin
        shift <= load_value;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end
    end
  end

  // The bit that the host samples at edge n+1 is launched at edge n
  assign spi_miso = shift[31];

  // ==========================================================================
  // SCK domain: held command and data
  // ==========================================================================

  // Only the chip reset clears these, on both sides at once. A frame end
  // must never move the toggle, or the CLK side would see a new request.
  reg [6:0]  held_addr;
  reg [31:0] held_data;

  always @(posedge sck_clk or negedge sck_rst_n) begin
    if (!sck_rst_n) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_addr      <= 7'd0;
      held_data      <= 32'd0;
    end else begin
      if (edge_8) begin
        held_write <= shift[6];
        held_addr  <= {shift[5:0], spi_mosi};
      end
      if (edge_8 & ~shift[6]) begin
        request_toggle <= ~request_toggle;
      end
      if (edge_48 & held_write) begin
        held_data      <= {shift[30:0], spi_mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

  gomera_sync u_acknowledge_sync (
    .clk   (sck_clk),
    .rst_n (sck_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sck)
  );

  // ==========================================================================
  // CLK domain: request
  // ==========================================================================

  wire request_clk;
  wire new_request;
  reg  request_seen;
  reg  request_valid;
  reg  request_write;
  reg  [6:0]  request_addr;
  reg  [31:0] request_wdata;

  gomera_sync u_request_sync (
    .clk   (clk),
    .rst_n (chip_rst_n),
    .d     (request_toggle),
    .q     (request_clk)
  );

  assign new_request = request_clk ^ request_seen;

  // The held fields change at the SCK edge that moves the toggle, at least
  // two CLK edges before it leaves the synchronizer, and then stay until the
  // next frame's edge 8
  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      request_seen  <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 7'd0;
      request_wdata <= 32'd0;
    end else begin
      request_valid <= new_request;
      if (new_request) begin
        request_seen  <= request_clk;
        request_write <= held_write;
        request_addr  <= held_addr;
        request_wdata <= held_data;
      end
    end
  end

  assign register_request_valid = request_valid;
  assign register_request_write = request_write;
  assign register_request_addr  = request_addr;
  assign register_request_wdata = request_wdata;

  // ==========================================================================
  // CLK domain: response
  // ==========================================================================

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      acknowledge_toggle <= 1'b0;
      read_hold          <= 32'd0;
    end else if (register_response_valid) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      read_hold          <= register_response_data;
    end
  end

endmodule
