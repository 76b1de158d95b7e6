// Chip top: the core inside its ring of 76 pads.
//
// Pad order, west and east sides from south to north, south and north sides
// from west to east. Instances are named u_pad_<pin> for signal pads and
// u_pad_<supply>_<side> for supply pads.
//
//   west   fe_valid fe_throttle fe_data_0 .. fe_data_7 iovdd vdd vss iovss
//          fe_data_8 .. fe_data_15
//   east   be_valid be_throttle be_data_0 .. be_data_7 iovdd vdd vss iovss
//          be_data_8 .. be_data_15
//   south  sp_valid sp_throttle sp_data_0 .. sp_data_7 iovdd vdd vss iovss
//          sp_data_8 .. sp_data_15
//   north  tck tms tdi tdo clk_core vdd vss clk_io rst_n test_mode
module ossining_chip (
  input  wire        clk_core,
  input  wire        clk_io,
  input  wire        rst_n,
  input  wire [15:0] fe_data,
  input  wire        fe_valid,
  output wire        fe_throttle,
  input  wire [15:0] be_data,
  input  wire        be_valid,
  output wire        be_throttle,
  output wire [15:0] sp_data,
  output wire        sp_valid,
  input  wire        sp_throttle,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        test_mode
);

  // Ports are nets because the pad pins of the kit's pad cells are inout.
  wire        clk_core_in;
  wire        clk_io_in;
  wire        rst_n_in;
  wire [15:0] fe_data_in;
  wire        fe_valid_in;
  wire        fe_throttle_out;
  wire [15:0] be_data_in;
  wire        be_valid_in;
  wire        be_throttle_out;
  wire [15:0] sp_data_out;
  wire        sp_valid_out;
  wire        sp_throttle_in;
  wire        tck_in;
  wire        tms_in;
  wire        tdi_in;
  wire        tdo_out;
  wire        tdo_enable_out;
  wire        test_mode_in;

  ossining_core u_core (
    .clk_core(clk_core_in),
    .clk_io(clk_io_in),
    .rst_n(rst_n_in),
    .fe_data(fe_data_in),
    .fe_valid(fe_valid_in),
    .fe_throttle(fe_throttle_out),
    .be_data(be_data_in),
    .be_valid(be_valid_in),
    .be_throttle(be_throttle_out),
    .sp_data(sp_data_out),
    .sp_valid(sp_valid_out),
    .sp_throttle(sp_throttle_in),
    .tck(tck_in),
    .tms(tms_in),
    .tdi(tdi_in),
    .tdo(tdo_out),
    .tdo_enable(tdo_enable_out),
    .test_mode(test_mode_in)
  );

  // Supply pads have no signal pins, so they are kept explicitly. Their
  // rails are joined by abutment in the ring and by the power grid.
  // West
  sg13g2_IOPadIn u_pad_fe_valid (.pad(fe_valid), .p2c(fe_valid_in));
  sg13g2_IOPadOut16mA u_pad_fe_throttle (.pad(fe_throttle), .c2p(fe_throttle_out));
  sg13g2_IOPadIn u_pad_fe_data_0 (.pad(fe_data[0]), .p2c(fe_data_in[0]));
  sg13g2_IOPadIn u_pad_fe_data_1 (.pad(fe_data[1]), .p2c(fe_data_in[1]));
  sg13g2_IOPadIn u_pad_fe_data_2 (.pad(fe_data[2]), .p2c(fe_data_in[2]));
  sg13g2_IOPadIn u_pad_fe_data_3 (.pad(fe_data[3]), .p2c(fe_data_in[3]));
  sg13g2_IOPadIn u_pad_fe_data_4 (.pad(fe_data[4]), .p2c(fe_data_in[4]));
  sg13g2_IOPadIn u_pad_fe_data_5 (.pad(fe_data[5]), .p2c(fe_data_in[5]));
  sg13g2_IOPadIn u_pad_fe_data_6 (.pad(fe_data[6]), .p2c(fe_data_in[6]));
  sg13g2_IOPadIn u_pad_fe_data_7 (.pad(fe_data[7]), .p2c(fe_data_in[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  sg13g2_IOPadIn u_pad_fe_data_8 (.pad(fe_data[8]), .p2c(fe_data_in[8]));
  sg13g2_IOPadIn u_pad_fe_data_9 (.pad(fe_data[9]), .p2c(fe_data_in[9]));
  sg13g2_IOPadIn u_pad_fe_data_10 (.pad(fe_data[10]), .p2c(fe_data_in[10]));
  sg13g2_IOPadIn u_pad_fe_data_11 (.pad(fe_data[11]), .p2c(fe_data_in[11]));
  sg13g2_IOPadIn u_pad_fe_data_12 (.pad(fe_data[12]), .p2c(fe_data_in[12]));
  sg13g2_IOPadIn u_pad_fe_data_13 (.pad(fe_data[13]), .p2c(fe_data_in[13]));
  sg13g2_IOPadIn u_pad_fe_data_14 (.pad(fe_data[14]), .p2c(fe_data_in[14]));
  sg13g2_IOPadIn u_pad_fe_data_15 (.pad(fe_data[15]), .p2c(fe_data_in[15]));

  // East
  sg13g2_IOPadIn u_pad_be_valid (.pad(be_valid), .p2c(be_valid_in));
  sg13g2_IOPadOut16mA u_pad_be_throttle (.pad(be_throttle), .c2p(be_throttle_out));
  sg13g2_IOPadIn u_pad_be_data_0 (.pad(be_data[0]), .p2c(be_data_in[0]));
  sg13g2_IOPadIn u_pad_be_data_1 (.pad(be_data[1]), .p2c(be_data_in[1]));
  sg13g2_IOPadIn u_pad_be_data_2 (.pad(be_data[2]), .p2c(be_data_in[2]));
  sg13g2_IOPadIn u_pad_be_data_3 (.pad(be_data[3]), .p2c(be_data_in[3]));
  sg13g2_IOPadIn u_pad_be_data_4 (.pad(be_data[4]), .p2c(be_data_in[4]));
  sg13g2_IOPadIn u_pad_be_data_5 (.pad(be_data[5]), .p2c(be_data_in[5]));
  sg13g2_IOPadIn u_pad_be_data_6 (.pad(be_data[6]), .p2c(be_data_in[6]));
  sg13g2_IOPadIn u_pad_be_data_7 (.pad(be_data[7]), .p2c(be_data_in[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  sg13g2_IOPadIn u_pad_be_data_8 (.pad(be_data[8]), .p2c(be_data_in[8]));
  sg13g2_IOPadIn u_pad_be_data_9 (.pad(be_data[9]), .p2c(be_data_in[9]));
  sg13g2_IOPadIn u_pad_be_data_10 (.pad(be_data[10]), .p2c(be_data_in[10]));
  sg13g2_IOPadIn u_pad_be_data_11 (.pad(be_data[11]), .p2c(be_data_in[11]));
  sg13g2_IOPadIn u_pad_be_data_12 (.pad(be_data[12]), .p2c(be_data_in[12]));
  sg13g2_IOPadIn u_pad_be_data_13 (.pad(be_data[13]), .p2c(be_data_in[13]));
  sg13g2_IOPadIn u_pad_be_data_14 (.pad(be_data[14]), .p2c(be_data_in[14]));
  sg13g2_IOPadIn u_pad_be_data_15 (.pad(be_data[15]), .p2c(be_data_in[15]));

  // South
  sg13g2_IOPadOut30mA u_pad_sp_valid (.pad(sp_valid), .c2p(sp_valid_out));
  sg13g2_IOPadIn u_pad_sp_throttle (.pad(sp_throttle), .p2c(sp_throttle_in));
  sg13g2_IOPadOut30mA u_pad_sp_data_0 (.pad(sp_data[0]), .c2p(sp_data_out[0]));
  sg13g2_IOPadOut30mA u_pad_sp_data_1 (.pad(sp_data[1]), .c2p(sp_data_out[1]));
  sg13g2_IOPadOut30mA u_pad_sp_data_2 (.pad(sp_data[2]), .c2p(sp_data_out[2]));
  sg13g2_IOPadOut30mA u_pad_sp_data_3 (.pad(sp_data[3]), .c2p(sp_data_out[3]));
  sg13g2_IOPadOut30mA u_pad_sp_data_4 (.pad(sp_data[4]), .c2p(sp_data_out[4]));
  sg13g2_IOPadOut30mA u_pad_sp_data_5 (.pad(sp_data[5]), .c2p(sp_data_out[5]));
  sg13g2_IOPadOut30mA u_pad_sp_data_6 (.pad(sp_data[6]), .c2p(sp_data_out[6]));
  sg13g2_IOPadOut30mA u_pad_sp_data_7 (.pad(sp_data[7]), .c2p(sp_data_out[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  sg13g2_IOPadOut30mA u_pad_sp_data_8 (.pad(sp_data[8]), .c2p(sp_data_out[8]));
  sg13g2_IOPadOut30mA u_pad_sp_data_9 (.pad(sp_data[9]), .c2p(sp_data_out[9]));
  sg13g2_IOPadOut30mA u_pad_sp_data_10 (.pad(sp_data[10]), .c2p(sp_data_out[10]));
  sg13g2_IOPadOut30mA u_pad_sp_data_11 (.pad(sp_data[11]), .c2p(sp_data_out[11]));
  sg13g2_IOPadOut30mA u_pad_sp_data_12 (.pad(sp_data[12]), .c2p(sp_data_out[12]));
  sg13g2_IOPadOut30mA u_pad_sp_data_13 (.pad(sp_data[13]), .c2p(sp_data_out[13]));
  sg13g2_IOPadOut30mA u_pad_sp_data_14 (.pad(sp_data[14]), .c2p(sp_data_out[14]));
  sg13g2_IOPadOut30mA u_pad_sp_data_15 (.pad(sp_data[15]), .c2p(sp_data_out[15]));

  // North
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_in));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_in));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_in));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_out), .c2p_en(tdo_enable_out));
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  sg13g2_IOPadIn u_pad_clk_io (.pad(clk_io), .p2c(clk_io_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

endmodule
