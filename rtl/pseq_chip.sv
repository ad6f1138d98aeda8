module pseq_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        ld_clk,
  input  wire        ld_valid,
  input  wire  [15:0] ld_data,
  output wire        ld_credit,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire  [7:0] ch_drive,
  input  wire  [7:0] ch_compare,
  output wire  [7:0] par_drive,
  input  wire  [7:0] par_compare,
  output wire        pass_fail,
  output wire        busy
);

  // core side of the pads
  logic core_clk;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic core_ld_clk;
  logic core_ld_valid;
  logic [15:0] core_ld_data;
  logic core_ld_credit;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_spi_miso;
  logic [7:0] core_ch_drive;
  logic [7:0] core_ch_compare;
  logic [7:0] core_par_drive;
  logic [7:0] core_par_compare;
  logic core_pass_fail;
  logic core_busy;

  // signal inputs
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_ld_clk (
    .pad (ld_clk),
    .p2c (core_ld_clk)
  );

  sg13g2_IOPadIn u_pad_ld_valid (
    .pad (ld_valid),
    .p2c (core_ld_valid)
  );

  sg13g2_IOPadIn u_pad_ld_data_0 (
    .pad (ld_data[0]),
    .p2c (core_ld_data[0])
  );

  sg13g2_IOPadIn u_pad_ld_data_1 (
    .pad (ld_data[1]),
    .p2c (core_ld_data[1])
  );

  sg13g2_IOPadIn u_pad_ld_data_2 (
    .pad (ld_data[2]),
    .p2c (core_ld_data[2])
  );

  sg13g2_IOPadIn u_pad_ld_data_3 (
    .pad (ld_data[3]),
    .p2c (core_ld_data[3])
  );

  sg13g2_IOPadIn u_pad_ld_data_4 (
    .pad (ld_data[4]),
    .p2c (core_ld_data[4])
  );

  sg13g2_IOPadIn u_pad_ld_data_5 (
    .pad (ld_data[5]),
    .p2c (core_ld_data[5])
  );

  sg13g2_IOPadIn u_pad_ld_data_6 (
    .pad (ld_data[6]),
    .p2c (core_ld_data[6])
  );

  sg13g2_IOPadIn u_pad_ld_data_7 (
    .pad (ld_data[7]),
    .p2c (core_ld_data[7])
  );

  sg13g2_IOPadIn u_pad_ld_data_8 (
    .pad (ld_data[8]),
    .p2c (core_ld_data[8])
  );

  sg13g2_IOPadIn u_pad_ld_data_9 (
    .pad (ld_data[9]),
    .p2c (core_ld_data[9])
  );

  sg13g2_IOPadIn u_pad_ld_data_10 (
    .pad (ld_data[10]),
    .p2c (core_ld_data[10])
  );

  sg13g2_IOPadIn u_pad_ld_data_11 (
    .pad (ld_data[11]),
    .p2c (core_ld_data[11])
  );

  sg13g2_IOPadIn u_pad_ld_data_12 (
    .pad (ld_data[12]),
    .p2c (core_ld_data[12])
  );

  sg13g2_IOPadIn u_pad_ld_data_13 (
    .pad (ld_data[13]),
    .p2c (core_ld_data[13])
  );

  sg13g2_IOPadIn u_pad_ld_data_14 (
    .pad (ld_data[14]),
    .p2c (core_ld_data[14])
  );

  sg13g2_IOPadIn u_pad_ld_data_15 (
    .pad (ld_data[15]),
    .p2c (core_ld_data[15])
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_ch_compare_0 (
    .pad (ch_compare[0]),
    .p2c (core_ch_compare[0])
  );

  sg13g2_IOPadIn u_pad_ch_compare_1 (
    .pad (ch_compare[1]),
    .p2c (core_ch_compare[1])
  );

  sg13g2_IOPadIn u_pad_ch_compare_2 (
    .pad (ch_compare[2]),
    .p2c (core_ch_compare[2])
  );

  sg13g2_IOPadIn u_pad_ch_compare_3 (
    .pad (ch_compare[3]),
    .p2c (core_ch_compare[3])
  );

  sg13g2_IOPadIn u_pad_ch_compare_4 (
    .pad (ch_compare[4]),
    .p2c (core_ch_compare[4])
  );

  sg13g2_IOPadIn u_pad_ch_compare_5 (
    .pad (ch_compare[5]),
    .p2c (core_ch_compare[5])
  );

  sg13g2_IOPadIn u_pad_ch_compare_6 (
    .pad (ch_compare[6]),
    .p2c (core_ch_compare[6])
  );

  sg13g2_IOPadIn u_pad_ch_compare_7 (
    .pad (ch_compare[7]),
    .p2c (core_ch_compare[7])
  );

  sg13g2_IOPadIn u_pad_par_compare_0 (
    .pad (par_compare[0]),
    .p2c (core_par_compare[0])
  );

  sg13g2_IOPadIn u_pad_par_compare_1 (
    .pad (par_compare[1]),
    .p2c (core_par_compare[1])
  );

  sg13g2_IOPadIn u_pad_par_compare_2 (
    .pad (par_compare[2]),
    .p2c (core_par_compare[2])
  );

  sg13g2_IOPadIn u_pad_par_compare_3 (
    .pad (par_compare[3]),
    .p2c (core_par_compare[3])
  );

  sg13g2_IOPadIn u_pad_par_compare_4 (
    .pad (par_compare[4]),
    .p2c (core_par_compare[4])
  );

  sg13g2_IOPadIn u_pad_par_compare_5 (
    .pad (par_compare[5]),
    .p2c (core_par_compare[5])
  );

  sg13g2_IOPadIn u_pad_par_compare_6 (
    .pad (par_compare[6]),
    .p2c (core_par_compare[6])
  );

  sg13g2_IOPadIn u_pad_par_compare_7 (
    .pad (par_compare[7]),
    .p2c (core_par_compare[7])
  );

  // signal outputs
  sg13g2_IOPadOut16mA u_pad_ld_credit (
    .pad (ld_credit),
    .c2p (core_ld_credit)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_0 (
    .pad (ch_drive[0]),
    .c2p (core_ch_drive[0])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_1 (
    .pad (ch_drive[1]),
    .c2p (core_ch_drive[1])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_2 (
    .pad (ch_drive[2]),
    .c2p (core_ch_drive[2])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_3 (
    .pad (ch_drive[3]),
    .c2p (core_ch_drive[3])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_4 (
    .pad (ch_drive[4]),
    .c2p (core_ch_drive[4])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_5 (
    .pad (ch_drive[5]),
    .c2p (core_ch_drive[5])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_6 (
    .pad (ch_drive[6]),
    .c2p (core_ch_drive[6])
  );

  sg13g2_IOPadOut30mA u_pad_ch_drive_7 (
    .pad (ch_drive[7]),
    .c2p (core_ch_drive[7])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_0 (
    .pad (par_drive[0]),
    .c2p (core_par_drive[0])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_1 (
    .pad (par_drive[1]),
    .c2p (core_par_drive[1])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_2 (
    .pad (par_drive[2]),
    .c2p (core_par_drive[2])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_3 (
    .pad (par_drive[3]),
    .c2p (core_par_drive[3])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_4 (
    .pad (par_drive[4]),
    .c2p (core_par_drive[4])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_5 (
    .pad (par_drive[5]),
    .c2p (core_par_drive[5])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_6 (
    .pad (par_drive[6]),
    .c2p (core_par_drive[6])
  );

  sg13g2_IOPadOut30mA u_pad_par_drive_7 (
    .pad (par_drive[7]),
    .c2p (core_par_drive[7])
  );

  sg13g2_IOPadOut16mA u_pad_pass_fail (
    .pad (pass_fail),
    .c2p (core_pass_fail)
  );

  sg13g2_IOPadOut16mA u_pad_busy (
    .pad (busy),
    .c2p (core_busy)
  );

  // supply pads, joined by abutment in the pad ring
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  pseq_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .ld_clk      (core_ld_clk),
    .ld_valid    (core_ld_valid),
    .ld_data     (core_ld_data),
    .ld_credit   (core_ld_credit),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .ch_drive    (core_ch_drive),
    .ch_compare  (core_ch_compare),
    .par_drive   (core_par_drive),
    .par_compare (core_par_compare),
    .pass_fail   (core_pass_fail),
    .busy        (core_busy)
  );

endmodule
