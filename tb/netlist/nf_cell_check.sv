// Small design with the RAM, carry and flip-flop styles of the chip, for checking the netlist flow.
module nf_cell_check (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         rst,
  input  logic [127:0] stim_a,            // new each clk_a cycle
  input  logic [19:0]  stim_b,            // new each clk_b cycle
  output logic [255:0] result_a,
  output logic [63:0]  result_b
);

  // LANE RAM
  // 2,048 words of 72 bits with a write strobe for each 9-bit lane, like a buffer bank
  logic [71:0] lane_words [2048];
  logic [71:0] lane_data;
  logic [71:0] lane_read;

  assign lane_data = stim_a[123:52];

  always_ff @(posedge clk_a) begin
    for (int lane = 0; lane < 8; lane++)
      if (stim_a[0] && stim_a[8 + lane])
        lane_words[stim_a[26:16]][9*lane +: 9] <= lane_data[9*lane +: 9];
  end

  always_ff @(posedge clk_a) lane_read <= lane_words[stim_a[42:32]];

  // READ-WRITE RAM
  // One read-write port and one read port, with contents from configuration
  (* no_rw_check *) logic [11:0] table_words [1024];
  logic [11:0] table_shared, table_read;

  initial for (int i = 0; i < 1024; i++) table_words[i] = 12'(i * 1103 + 7);

  always_ff @(posedge clk_a) begin
    if (stim_a[1]) table_words[stim_a[53:44]] <= stim_a[65:54];
    table_shared <= table_words[stim_a[53:44]];
    table_read   <= table_words[stim_a[75:66]];
  end

  // READ-MODIFY-WRITE RAM
  (* ram_style = "block" *) logic [31:0] count_words [32];
  logic [31:0] count_read;
  logic [4:0]  count_slot;

  initial for (int i = 0; i < 32; i++) count_words[i] = 32'(i) * 32'h9E3779B9;

  always_ff @(posedge clk_a) begin
    count_read  <= count_words[stim_a[80:76]];
    count_slot  <= stim_a[80:76];
    count_words[count_slot] <= count_read + 32'({stim_a[95:81], stim_a[2]});
  end

  // WRITE-OR-READ RAM
  // Port A reads only when it does not write, so it keeps its output during a write
  (* ram_style = "block", no_rw_check *) logic [7:0] class_words [128];
  logic [7:0] class_held, class_read;

  initial for (int i = 0; i < 128; i++) class_words[i] = 8'(i * 37 + 11);

  always_ff @(posedge clk_a) begin
    if (stim_a[12]) class_words[stim_a[30:24]] <= stim_a[39:32];
    else            class_held <= class_words[stim_a[30:24]];
    class_read <= class_words[stim_a[46:40]];
  end

  // HALF-WORD RAM
  // 1,024 words of 18 bits with a write strobe for each half
  logic [17:0] half_words [1024];
  logic [17:0] half_read;

  always_ff @(posedge clk_a) begin
    if (stim_a[13]) half_words[stim_a[57:48]][8:0]  <= stim_a[76:68];
    if (stim_a[14]) half_words[stim_a[57:48]][17:9] <= stim_a[85:77];
    half_read <= half_words[stim_a[67:58]];
  end

  // DUAL-CLOCK RAMS
  // Written on clk_a and read on clk_b, one in block RAM and one in LUT RAM, like the
  // receive FIFOs
  (* ram_style = "block" *) logic [35:0] cross_words [512];
  (* ram_style = "distributed" *) logic [7:0] small_words [16];
  logic [35:0] cross_read;
  logic [7:0]  small_read;

  always_ff @(posedge clk_a) begin
    if (stim_a[3]) cross_words[stim_a[104:96]] <= stim_a[127:92];
    if (stim_a[4]) small_words[stim_a[123:120]] <= stim_a[111:104];
  end

  always_ff @(posedge clk_b) begin
    if (stim_b[0]) cross_read <= cross_words[stim_b[16:8]];
    if (stim_b[1]) small_read <= small_words[stim_b[19:16]] ^ {6'b0, stim_b[7:6]};
  end

  // ARITHMETIC AND RESETS
  logic [31:0] total;
  logic [23:0] counter;
  logic        below;
  logic [7:0]  preset;

  always_ff @(posedge clk_a or posedge rst) begin
    if (rst) begin
      total  <= '0;
      below  <= 1'b0;
      preset <= 8'hA5;
    end else begin
      if (stim_a[5]) total <= total + stim_a[127:96] - {stim_a[63:48], 16'b0};
      below <= stim_a[47:32] < stim_a[111:96];
      if (stim_a[6]) preset <= preset ^ stim_a[71:64];
    end
  end

  always_ff @(posedge clk_a) begin
    if (stim_a[7])       counter <= '0;
    else if (stim_a[15]) counter <= counter + 1'b1;
  end

  // STATE MACHINE
  typedef enum logic [1:0] {IDLE, LOAD, SEND, WAIT} state_t;
  state_t state;

  always_ff @(posedge clk_b or posedge rst) begin
    if (rst) state <= IDLE;
    else case (state)
      IDLE:    if (stim_b[2]) state <= LOAD;
      LOAD:    state <= stim_b[3] ? SEND : IDLE;
      SEND:    if (stim_b[4]) state <= WAIT;
      default: if (stim_b[5]) state <= IDLE;
    endcase
  end

  // OUTPUTS
  assign result_a = {lane_read, table_shared, table_read, count_read, total, counter, below,
                     preset, class_held, class_read, half_read, 29'b0};
  assign result_b = {cross_read, small_read, state == SEND, state == WAIT, 18'b0};

endmodule
