// Four-state power-up run of the chip on its pins, with every output checked for unknowns.
`timescale 1ns/1ps
module tb_fourstate;

  // PINS
  logic        clk_25m = 1'b0;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl = '0;
  wire  [31:0] rgmii_rxd = '0;
  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [71:0] sram_a_dq;
  wire  [19:0] sram_a_addr;
  wire         sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n;
  wire  [1:0]  sram_a_clk;
  wire  [71:0] sram_b_dq;
  wire  [19:0] sram_b_addr;
  wire         sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n;
  wire  [1:0]  sram_b_clk;
  logic        usb_clk = 1'b0;
  wire  [7:0]  usb_d;
  wire         usb_rxf_n = 1'b1;
  wire         usb_txe_n = 1'b0;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [3:0]  relay;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [7:0]  phy_reset_n;
  wire  [7:0]  led_port_n;
  wire  [5:0]  led_status_n;

  canopy_nf dut (
    .clk_25m         (clk_25m),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .sram_a_dq       (sram_a_dq),
    .sram_a_addr     (sram_a_addr),
    .sram_a_ce_n     (sram_a_ce_n),
    .sram_a_we_n     (sram_a_we_n),
    .sram_a_adv_ld_n (sram_a_adv_ld_n),
    .sram_a_oe_n     (sram_a_oe_n),
    .sram_a_clk      (sram_a_clk),
    .sram_b_dq       (sram_b_dq),
    .sram_b_addr     (sram_b_addr),
    .sram_b_ce_n     (sram_b_ce_n),
    .sram_b_we_n     (sram_b_we_n),
    .sram_b_adv_ld_n (sram_b_adv_ld_n),
    .sram_b_oe_n     (sram_b_oe_n),
    .sram_b_clk      (sram_b_clk),
    .usb_clk         (usb_clk),
    .usb_d           (usb_d),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .relay           (relay),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_reset_n     (phy_reset_n),
    .led_port_n      (led_port_n),
    .led_status_n    (led_status_n)
  );

  // OSCILLATOR
  always #20 clk_25m = !clk_25m;

  // PHYS
  // Each receive clock starts at a phase of its own, and the receive data stays idle.
  for (genvar p = 0; p < 8; p++) begin : phy
    logic clock = 1'b0;

    initial begin
      #(0.7 + 0.45 * p);
      forever #4 clock = !clock;
    end

    assign rgmii_rxc[p] = clock;
  end

  // USB BRIDGE
  // The bridge has nothing for the device and room for its bytes, and drives the bus
  // whenever OE# is low.
  always #8.333 usb_clk = !usb_clk;

  assign usb_d = !usb_oe_n ? 8'h00 : 8'bz;

  // SRAMS
  sram_pair_fourstate sram_a (
    .clk      (sram_a_clk),
    .addr     (sram_a_addr),
    .ce_n     (sram_a_ce_n),
    .we_n     (sram_a_we_n),
    .adv_ld_n (sram_a_adv_ld_n),
    .oe_n     (sram_a_oe_n),
    .dq       (sram_a_dq)
  );

  sram_pair_fourstate sram_b (
    .clk      (sram_b_clk),
    .addr     (sram_b_addr),
    .ce_n     (sram_b_ce_n),
    .we_n     (sram_b_we_n),
    .adv_ld_n (sram_b_adv_ld_n),
    .oe_n     (sram_b_oe_n),
    .dq       (sram_b_dq)
  );

  // BOARD PULLS
  pullup (mdc[0]);
  pullup (mdc[1]);
  pullup (mdio[0]);
  pullup (mdio[1]);

  for (genvar p = 0; p < 8; p++) begin : reset_pull
    pullup (phy_reset_n[p]);
  end

  for (genvar s = 0; s < 4; s++) begin : relay_pull
    pulldown (relay[s]);
  end

  // PIN GROUPS
  // A pin must be 0 or 1. An open-drain pin reads 1 from its pull-up when released, and a
  // relay left to its pull-down fails. A bus may float but must never be unknown, which
  // catches an unknown output enable as well as unknown data.
  typedef enum int {DRIVEN, BUS} pin_kind_t;

  localparam int GROUPS    = 28;
  localparam int PIN_COUNT = 286;           // every output and bidirectional pin

  string     group_name  [GROUPS];
  int        group_width [GROUPS];
  int        group_base  [GROUPS];
  pin_kind_t group_kind  [GROUPS];

  int pin_bits = 0;

  task automatic add_group(input int index, input string name, input int width,
                           input pin_kind_t kind);
    group_name[index]  = name;
    group_width[index] = width;
    group_base[index]  = pin_bits;
    group_kind[index]  = kind;
    pin_bits           = pin_bits + width;
  endtask

  initial begin
    add_group(0,  "relay",           4,  DRIVEN);
    add_group(1,  "phy_reset_n",     8,  DRIVEN);
    add_group(2,  "mdc",             2,  DRIVEN);
    add_group(3,  "mdio",            2,  DRIVEN);
    add_group(4,  "led_port_n",      8,  DRIVEN);
    add_group(5,  "led_status_n",    6,  DRIVEN);
    add_group(6,  "rgmii_txc",       8,  DRIVEN);
    add_group(7,  "rgmii_tx_ctl",    8,  DRIVEN);
    add_group(8,  "rgmii_txd",       32, DRIVEN);
    add_group(9,  "sram_a_addr",     20, DRIVEN);
    add_group(10, "sram_a_ce_n",     1,  DRIVEN);
    add_group(11, "sram_a_we_n",     1,  DRIVEN);
    add_group(12, "sram_a_adv_ld_n", 1,  DRIVEN);
    add_group(13, "sram_a_oe_n",     1,  DRIVEN);
    add_group(14, "sram_a_clk",      2,  DRIVEN);
    add_group(15, "sram_a_dq",       72, BUS);
    add_group(16, "sram_b_addr",     20, DRIVEN);
    add_group(17, "sram_b_ce_n",     1,  DRIVEN);
    add_group(18, "sram_b_we_n",     1,  DRIVEN);
    add_group(19, "sram_b_adv_ld_n", 1,  DRIVEN);
    add_group(20, "sram_b_oe_n",     1,  DRIVEN);
    add_group(21, "sram_b_clk",      2,  DRIVEN);
    add_group(22, "sram_b_dq",       72, BUS);
    add_group(23, "usb_rd_n",        1,  DRIVEN);
    add_group(24, "usb_wr_n",        1,  DRIVEN);
    add_group(25, "usb_oe_n",        1,  DRIVEN);
    add_group(26, "usb_siwu_n",      1,  DRIVEN);
    add_group(27, "usb_d",           8,  BUS);
  end

  // The relay nets carry their pull-downs, so their values are rebuilt from the drive
  // strength: a pin left to its pull-down reads as Z here.
  function automatic logic [3:0] relay_drive();
    string strength;
    for (int s = 0; s < 4; s++) begin
      strength = $sformatf("%v", relay[s]);
      if (strength == "St0")      relay_drive[s] = 1'b0;
      else if (strength == "St1") relay_drive[s] = 1'b1;
      else if (strength == "Pu0") relay_drive[s] = 1'bz;
      else                        relay_drive[s] = 1'bx;
    end
  endfunction

  function automatic logic [71:0] group_value(input int index);
    case (index)
      0:       return 72'(relay_drive());
      1:       return 72'(phy_reset_n);
      2:       return 72'(mdc);
      3:       return 72'(mdio);
      4:       return 72'(led_port_n);
      5:       return 72'(led_status_n);
      6:       return 72'(rgmii_txc);
      7:       return 72'(rgmii_tx_ctl);
      8:       return 72'(rgmii_txd);
      9:       return 72'(sram_a_addr);
      10:      return 72'(sram_a_ce_n);
      11:      return 72'(sram_a_we_n);
      12:      return 72'(sram_a_adv_ld_n);
      13:      return 72'(sram_a_oe_n);
      14:      return 72'(sram_a_clk);
      15:      return sram_a_dq;
      16:      return 72'(sram_b_addr);
      17:      return 72'(sram_b_ce_n);
      18:      return 72'(sram_b_we_n);
      19:      return 72'(sram_b_adv_ld_n);
      20:      return 72'(sram_b_oe_n);
      21:      return 72'(sram_b_clk);
      22:      return sram_b_dq;
      23:      return 72'(usb_rd_n);
      24:      return 72'(usb_wr_n);
      25:      return 72'(usb_oe_n);
      26:      return 72'(usb_siwu_n);
      default: return 72'(usb_d);
    endcase
  endfunction

  // SAMPLING
  // A pin is faulty in a sample when it is X, or Z where its kind does not allow Z. A fault
  // counts only if it is still there 1 ps later, so the order of events inside one time
  // step cannot fake it.
  realtime first_fault [PIN_COUNT];
  int      fault_samples [PIN_COUNT];
  bit      seen_x [PIN_COUNT];
  bit      seen_z [PIN_COUNT];
  int      samples = 0;

  function automatic bit pin_faulty(input pin_kind_t kind, input logic value);
    if (value === 1'bx) return 1'b1;
    return value === 1'bz && kind != BUS;
  endfunction

  function automatic bit sample_pins(input bit record);
    logic [71:0] value;
    int          bit_index;
    sample_pins = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      value = group_value(g);
      if ($isunknown(value)) begin
        for (int i = 0; i < group_width[g]; i++) begin
          if (pin_faulty(group_kind[g], value[i])) begin
            sample_pins = 1'b1;
            if (record) begin
              bit_index = group_base[g] + i;
              if (fault_samples[bit_index] == 0) first_fault[bit_index] = $realtime;
              fault_samples[bit_index]++;
              if (value[i] === 1'bx) seen_x[bit_index] = 1'b1;
              else                   seen_z[bit_index] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // RESET SEQUENCE
  // Domains in the order of the reset command's mask (receive 0 to 7, transmit, SRAM A and B,
  // core, host), and the watchdog domain last. A receive domain is taken at its request from
  // the controller, a few of its own cycles before its synchronizer lets go.
  wire [13:0] in_reset = {dut.wd_rst, dut.host_rst, dut.core_rst, dut.sram_rst, dut.tx_rst,
                          dut.reset_request[7:0]};

  function automatic string domain_name(input int index);
    if (index < 8) return $sformatf("rx%0d", index);
    case (index)
      8:       return "tx";
      9:       return "sram_a";
      10:      return "sram_b";
      11:      return "core";
      12:      return "host";
      default: return "wd";
    endcase
  endfunction

  realtime released_at [14];

  for (genvar d = 0; d < 14; d++) begin : release_watch
    initial released_at[d] = 0.0;

    always @(negedge in_reset[d]) released_at[d] = $realtime;
  end

  // WAVEFORM
  // make trace asks for the chip's waveform with +vcd=file.
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
  end

  // RUN
  int      window_us;
  int      release_limit_us;
  realtime window_start;
  realtime last_release;
  int      faulty_pins;

  initial begin
    if (!$value$plusargs("window_us=%d", window_us))               window_us = 10;
    if (!$value$plusargs("release_limit_us=%d", release_limit_us)) release_limit_us = 60;

    // The last release may fall in the same time step as the end of the wait, so the
    // release times are read 1 ps later.
    fork
      wait (in_reset === '0);
      #(release_limit_us * 1000.0);
    join_any
    disable fork;
    #0.001;

    if (in_reset !== '0) begin
      for (int d = 0; d < 14; d++)
        if (in_reset[d] !== 1'b0)
          $display("fourstate: FAIL  domain %s still in reset (%b) at %0d us", domain_name(d),
                   in_reset[d], release_limit_us);
      $fatal(1, "reset sequence unfinished");
    end

    last_release = 0.0;
    for (int d = 0; d < 14; d++) begin
      $display("fourstate: %-7s released at %8.3f us", domain_name(d), released_at[d] / 1000.0);
      if (released_at[d] > last_release) last_release = released_at[d];
    end

    // Check on a 1 ns grid, which sees every phase of the fastest output clock
    // (133.33 MHz) at least three times.
    window_start = $realtime;
    repeat (window_us * 1000) begin
      if (sample_pins(1'b0)) begin
        #0.001;
        void'(sample_pins(1'b1));
        #0.999;
      end else begin
        #1;
      end
      samples++;
    end

    faulty_pins = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < group_width[g]; i++) begin
        int    bit_index;
        string pin;
        string fault;
        bit_index = group_base[g] + i;
        if (fault_samples[bit_index] != 0) begin
          faulty_pins++;
          pin = group_name[g];
          if (group_width[g] > 1) pin = $sformatf("%s[%0d]", group_name[g], i);
          if (!seen_z[bit_index])     fault = "X";
          else if (seen_x[bit_index]) fault = "X and Z";
          else                        fault = "Z";
          $display("fourstate: FAIL  %s  %s in %0d of %0d samples, first at %0.3f us", pin, fault,
                   fault_samples[bit_index], samples, first_fault[bit_index] / 1000.0);
        end
      end
    end

    if (samples != window_us * 1000 || pin_bits != PIN_COUNT) begin
      $display("fourstate: FAIL  the check did not run in full (%0d samples, %0d pins)", samples,
               pin_bits);
      $fatal(1, "incomplete check");
    end

    if (faulty_pins != 0) begin
      $display("fourstate: FAIL  %0d of %0d pins unknown or released after reset", faulty_pins,
               pin_bits);
      $fatal(1, "unknown outputs");
    end

    $display("fourstate: PASS  %0d pins, %0d samples from %0.3f to %0.3f us, no unknown output after the last reset release at %0.3f us",
             pin_bits, samples, window_start / 1000.0, $realtime / 1000.0, last_release / 1000.0);
    $finish;
  end

endmodule
