// ----------------------------------------------------------------------------
// gomera_tb_spi_host.sv  SPI mode 0 host for the register port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gomera_tb_spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  // ==========================================================================
  // Frame timing
  // ==========================================================================

  real half_period_ns = 50.0;
  real cs_setup_ns    = 50.0;
  real cs_delay_ns    = 60.0;
  real cs_high_ns     = 100.0;

  int errors = 0;
  int frames = 0;
  bit busy = 0;

  logic [47:0] shift;
  logic [31:0] read_data;
  realtime     last_edge_time;

  // The chip clears its SPI shift register while CS is high, which the RTL
  // models only at the rising edge. From a random or all-ones start that
  // register would keep its first value until a frame ends, so CS rises
  // once just after the start, as it does at power-up.
  initial begin
    spi_sck  = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #5.0;
    spi_cs_n = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns spi: %s", $realtime, message);
  endtask

  // The host samples MISO 1 ns before each rising edge, which gives the bit
  // launched at the edge before.
  task automatic rising_edge(input int number);
    if (number == 1)
      #(cs_setup_ns - 1.0);
    else
      #(half_period_ns - 1.0);
    if (number >= 17)
      read_data[48 - number] = spi_miso;
    else if (spi_miso !== 1'b0)
      fail($sformatf("MISO is %b before edge %0d, expected 0", spi_miso, number));
    #1.0;
    spi_sck = 1'b1;
    last_edge_time = $realtime;
  endtask

  task automatic falling_edge(input int number);
    #(half_period_ns);
    spi_sck = 1'b0;
    spi_mosi = shift[47 - number];
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Sends edges 1 to 47 and stops with SCK low, so that edge 48 can be
  // placed at an exact time by frame_complete.
  task automatic frame_prepare(input logic [7:0] command, input logic [31:0] data);
    if (busy)
      fail("frame started while another is open");
    busy = 1;
    shift = {command, 8'h00, data};
    read_data = 'x;
    spi_cs_n = 1'b0;
    spi_mosi = shift[47];
    for (int number = 1; number <= 47; number++) begin
      rising_edge(number);
      falling_edge(number);
    end
  endtask

  task automatic frame_complete(output logic [31:0] data);
    rising_edge(48);
    fork
      #(half_period_ns) spi_sck = 1'b0;
      #(cs_delay_ns) spi_cs_n = 1'b1;
    join
    #(cs_high_ns);
    data = read_data;
    frames++;
    busy = 0;
  endtask

  // Edge 48 at once, with no setup wait: used where the caller has timed it.
  task automatic frame_complete_now(output logic [31:0] data);
    read_data[0] = spi_miso;
    spi_sck = 1'b1;
    last_edge_time = $realtime;
    fork
      #(half_period_ns) spi_sck = 1'b0;
      #(cs_delay_ns) spi_cs_n = 1'b1;
    join
    #(cs_high_ns);
    data = read_data;
    frames++;
    busy = 0;
  endtask

  // Edge 48 at once, with SCK held high for high_ns so that a chip reset can
  // be placed after the edge with no further SCK edge while it is low.
  task automatic frame_complete_hold(input real high_ns, output logic [31:0] data);
    read_data[0] = spi_miso;
    spi_sck = 1'b1;
    last_edge_time = $realtime;
    #(high_ns);
    spi_sck = 1'b0;
    #10.0;
    spi_cs_n = 1'b1;
    #(cs_high_ns);
    data = read_data;
    frames++;
    busy = 0;
  endtask

  // Drops an open frame: CS rises with SCK low.
  task automatic frame_drop();
    spi_cs_n = 1'b1;
    #(cs_high_ns);
    busy = 0;
  endtask

  // Ends a frame after edge number edges, with CS rising at once.
  task automatic frame_abort(input logic [7:0] command, input logic [31:0] data, input int edges);
    busy = 1;
    shift = {command, 8'h00, data};
    spi_cs_n = 1'b0;
    spi_mosi = shift[47];
    for (int number = 1; number <= edges; number++) begin
      rising_edge(number);
      falling_edge(number);
    end
    #(cs_delay_ns);
    spi_cs_n = 1'b1;
    #(cs_high_ns);
    busy = 0;
  endtask

  task automatic write_register(input logic [6:0] index, input logic [31:0] value);
    logic [31:0] ignored;
    frame_prepare({1'b1, index}, value);
    frame_complete(ignored);
    if (ignored !== 32'h0)
      fail($sformatf("write frame to 0x%02x returned %08x, expected 0", index, ignored));
  endtask

  task automatic read_register(input logic [6:0] index, output logic [31:0] value);
    frame_prepare({1'b0, index}, 32'h0);
    frame_complete(value);
  endtask

endmodule
