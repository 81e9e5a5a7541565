// Event list: two single-port banks used as ping-pong buffers. The building bank
// takes whole-word writes from the sensor packer and the spike packer, with the
// sensor packer first, and the active bank is read by the window broadcast. A swap
// exchanges the roles.
module snf_event_list (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         list_swap,

  input  logic         sensor_write,
  input  logic [6:0]   sensor_address,
  input  logic [127:0] sensor_data,

  input  logic         spike_write,
  input  logic [6:0]   spike_address,
  input  logic [127:0] spike_data,
  output logic         spike_grant,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  output logic         write_pending
);

  logic building_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building_bank <= 1'b0;
    end else if (list_swap) begin
      building_bank <= ~building_bank;
    end
  end

  // write arbiter
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  assign spike_grant = spike_write & ~sensor_write;
  assign write_enable = sensor_write | spike_write;
  assign write_address = sensor_write ? {1'b0, sensor_address} : {1'b1, spike_address};
  assign write_data = sensor_write ? sensor_data : spike_data;
  assign write_pending = write_enable;

  // banks
  logic [127:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic building;

    assign building = building_bank == 1'(b);

    snf_ram_256x128 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(building ? write_enable : read_enable),
      .write(building),
      .addr(building ? write_address : read_address),
      .write_data(write_data),
      .read_data(bank_read_data[b])
    );
  end

  assign read_data = building_bank ? bank_read_data[0] : bank_read_data[1];

endmodule
