# ----------------------------------------------------------------------------
# pinout.tcl  Package pinout, pad by pad
# ----------------------------------------------------------------------------

# Each side is listed as the package reads it: north from west to east, west
# and east from north to south, and south from west to east. Supply entries
# name the pad kind, signal entries the port.
set pinout_north {clk vss vdd iovss iovdd rst_n spi_sck spi_cs_n spi_mosi spi_miso error_flag test_mode scan_en iovdd iovss vdd vss}
set pinout_west  {mem_clk iovdd iovss mem_ce_n mem_oe_n mem_we_n vdd vss mem_addr[18] mem_addr[17] iovdd iovss}
set pinout_east  {}
set pinout_south {}

for {set bit 5} {$bit >= 1} {incr bit -1} {
  lappend pinout_west "mem_check\[$bit\]"
}
for {set bit 16} {$bit >= 0} {incr bit -1} {
  lappend pinout_east "mem_addr\[$bit\]"
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend pinout_south "mem_data\[$bit\]"
}
lappend pinout_south {mem_check[0]}

set pinout_supplies {
  vdd   sg13g2_IOPadVdd
  vss   sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}
