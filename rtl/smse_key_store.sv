// Key store: four sets of four 256x64 macros behind a port register, with the
// key field and key bus registers
//
// A set (receive gen 0, receive gen 1, transmit gen 0, transmit gen 1) holds
// one 256-bit key a session, so a key is one read. The port is registered here,
// next to the macros, so they run one cycle behind the context macros: reads
// in odd cycles, writes in even ones. Read data is registered at the field and
// again on the bus that all lanes share. The test controller's clear empties
// both for as long as test mode lasts.
module smse_key_store
  import smse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 key_clear,

  // port for the next cycle
  input  logic [3:0]           port_enable_next,
  input  logic                 port_write_next,
  input  logic [7:0]           port_address_next,
  input  logic                 port_data_next,
  input  logic [255:0]         write_data,

  // key bus load
  input  logic                 bus_load,
  input  logic [LANE_BITS-1:0] bus_lane,
  input  logic [95:0]          bus_salt,

  output logic [LANES-1:0]     key_rsp_valid,
  output logic [255:0]         key_rsp_key,
  output logic [95:0]          key_rsp_salt
);

  logic [3:0]            port_enable;
  logic                  port_write;
  logic [7:0]            port_address;
  logic                  port_data;
  logic [3:0][63:0]      macro_wdata;
  logic [3:0][3:0][63:0] macro_rdata;
  logic                  read_pending;
  logic [1:0]            read_set;
  logic [1:0]            port_set;
  logic [255:0]          field;

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 4'd0;
      port_write <= 1'b0;
    end else begin
      port_enable <= port_enable_next;
      port_write <= port_write_next;
    end
  end

  // address and data are used only with an enable
  always_ff @(posedge clk) begin
    port_address <= port_address_next;
    port_data <= port_data_next;
  end

  // write data is zero outside a key write, which also serves the sweep
  for (genvar w = 0; w < 4; w++) begin : gen_wdata
    assign macro_wdata[w] = write_data[64*w +: 64] & {64{port_data}};
  end

  // macros
  smse_sram_256x64 u_key_rx0_0 (
    .clk   (clk),
    .ce    (port_enable[0]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0][0])
  );

  smse_sram_256x64 u_key_rx0_1 (
    .clk   (clk),
    .ce    (port_enable[0]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[0][1])
  );

  smse_sram_256x64 u_key_rx0_2 (
    .clk   (clk),
    .ce    (port_enable[0]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[0][2])
  );

  smse_sram_256x64 u_key_rx0_3 (
    .clk   (clk),
    .ce    (port_enable[0]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[0][3])
  );

  smse_sram_256x64 u_key_rx1_0 (
    .clk   (clk),
    .ce    (port_enable[1]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[1][0])
  );

  smse_sram_256x64 u_key_rx1_1 (
    .clk   (clk),
    .ce    (port_enable[1]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1][1])
  );

  smse_sram_256x64 u_key_rx1_2 (
    .clk   (clk),
    .ce    (port_enable[1]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[1][2])
  );

  smse_sram_256x64 u_key_rx1_3 (
    .clk   (clk),
    .ce    (port_enable[1]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[1][3])
  );

  smse_sram_256x64 u_key_tx0_0 (
    .clk   (clk),
    .ce    (port_enable[2]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[2][0])
  );

  smse_sram_256x64 u_key_tx0_1 (
    .clk   (clk),
    .ce    (port_enable[2]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[2][1])
  );

  smse_sram_256x64 u_key_tx0_2 (
    .clk   (clk),
    .ce    (port_enable[2]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2][2])
  );

  smse_sram_256x64 u_key_tx0_3 (
    .clk   (clk),
    .ce    (port_enable[2]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[2][3])
  );

  smse_sram_256x64 u_key_tx1_0 (
    .clk   (clk),
    .ce    (port_enable[3]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[3][0])
  );

  smse_sram_256x64 u_key_tx1_1 (
    .clk   (clk),
    .ce    (port_enable[3]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[3][1])
  );

  smse_sram_256x64 u_key_tx1_2 (
    .clk   (clk),
    .ce    (port_enable[3]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[3][2])
  );

  smse_sram_256x64 u_key_tx1_3 (
    .clk   (clk),
    .ce    (port_enable[3]),
    .we    (port_write),
    .addr  (port_address),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3][3])
  );

  // the set being read
  always_comb begin
    port_set = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (port_enable[s]) begin
        port_set = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (|port_enable) && !port_write;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= port_set;
  end

  // Key and salt registers take no reset, since a load writes them before its
  // valid bit; key_clear still empties them.
  always_ff @(posedge clk) begin
    if (key_clear) begin
      field <= 256'd0;
    end else if (read_pending) begin
      field <= macro_rdata[read_set];
    end
  end

  // key bus register
  always_ff @(posedge clk) begin
    if (key_clear) begin
      key_rsp_key <= 256'd0;
      key_rsp_salt <= 96'd0;
    end else if (bus_load) begin
      key_rsp_key <= field;
      key_rsp_salt <= bus_salt;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || key_clear) begin
      key_rsp_valid <= '0;
    end else begin
      key_rsp_valid <= '0;
      if (bus_load) begin
        key_rsp_valid[bus_lane] <= 1'b1;
      end
    end
  end

endmodule
