// Top of the spiking neuron fabric. Each step's event list is built in one of two
// banks while the other is broadcast to the four cores as windows, and the cores'
// fire masks are gathered in a spike map that feeds both the next list and the spike
// port. Registers are reached over APB through a handshake into the core clock.
module elmshorn_snf
  import snf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // sensor stream
  input  logic [31:0] sensor_tdata,
  input  logic        sensor_tvalid,
  input  logic        sensor_tlast,
  output logic        sensor_tready,

  // spike stream
  output logic [15:0] spike_tdata,
  output logic        spike_tvalid,
  output logic        spike_tlast,
  input  logic        spike_tready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;

  snf_sync2 u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_rst_n)
  );

  snf_sync2 u_apb_reset_sync (
    .clk(pclk),
    .async_in(presetn),
    .sync_out(apb_rst_n)
  );

  // The APB side follows the core-domain reset on its own clock, so that it can end
  // an access that the reset cut short.
  snf_sync2 u_apb_core_reset_sync (
    .clk(pclk),
    .async_in(rst_n),
    .sync_out(apb_core_rst_n)
  );

  // partition links
  logic                                  win_valid;
  logic                                  win_last;
  logic [WINDOW_BITS-1:0]                win_data;
  logic [CORES-1:0]                      win_credit;
  logic                                  ctl_fire;
  logic [CORES-1:0]                      ctl_done;
  logic [CORES-1:0]                      cfg_valid;
  logic [CFG_BITS-1:0]                   cfg_data;
  logic [CORES-1:0]                      cfg_rvalid;
  logic [CORES-1:0][CFG_RETURN_BITS-1:0] cfg_rdata;
  logic [CORES-1:0]                      spk_valid;
  logic [CORES-1:0][7:0]                 spk_mask;

  // step control
  logic        list_swap;
  logic        run;
  logic        step_pending;
  logic        sensor_segment_done;
  logic        spike_segment_done;
  logic        write_pending;
  logic        first_send;
  logic        fire_end;
  logic        spike_stream_busy;
  logic        spike_port_busy;
  logic        spike_packer_busy;
  logic        status_stopped;
  logic        status_ready;
  logic        status_accumulate;
  logic        status_fire;
  logic [31:0] step_cycles;
  logic [31:0] step_count;
  logic [CORES-1:0] mask_valid;

  snf_step_control u_step_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .step_pending(step_pending),
    .step_start(list_swap),
    .sensor_segment_done(sensor_segment_done),
    .spike_segment_done(spike_segment_done),
    .write_pending(write_pending),
    .first_send(first_send),
    .ctl_done(ctl_done),
    .ctl_fire(ctl_fire),
    .mask_valid(mask_valid),
    .fire_end(fire_end),
    .spike_stream_busy(spike_stream_busy | spike_port_busy),
    .spike_packer_busy(spike_packer_busy),
    .status_stopped(status_stopped),
    .status_ready(status_ready),
    .status_accumulate(status_accumulate),
    .status_fire(status_fire),
    .step_cycles(step_cycles),
    .step_count(step_count)
  );

  // sensor input
  logic                        sensor_beat_valid;
  logic [1:0]                  sensor_event_accept;
  logic [1:0][SOURCE_BITS-1:0] sensor_event_source;
  logic [2:0]                  sensor_slot_position;
  logic [7:0]                  sensor_word_index;
  logic                        sensor_step_end;
  logic                        drop_clear;
  logic [15:0]                 drop_order_count;
  logic [15:0]                 drop_range_count;
  logic [15:0]                 drop_overflow_count;
  logic                        dropped;

  snf_sensor_filter u_sensor_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .sensor_tdata(sensor_tdata),
    .sensor_tvalid(sensor_tvalid),
    .sensor_tlast(sensor_tlast),
    .sensor_tready(sensor_tready),
    .list_swap(list_swap),
    .drop_clear(drop_clear),
    .beat_valid(sensor_beat_valid),
    .event_accept(sensor_event_accept),
    .event_source(sensor_event_source),
    .slot_position(sensor_slot_position),
    .word_index(sensor_word_index),
    .step_end(sensor_step_end),
    .drop_order_count(drop_order_count),
    .drop_range_count(drop_range_count),
    .drop_overflow_count(drop_overflow_count),
    .dropped(dropped)
  );

  logic         sensor_write;
  logic [6:0]   sensor_write_address;
  logic [127:0] sensor_write_data;
  logic [7:0]   sensor_words;

  snf_sensor_packer u_sensor_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(sensor_beat_valid),
    .event_accept(sensor_event_accept),
    .event_source(sensor_event_source),
    .slot_position(sensor_slot_position),
    .word_index(sensor_word_index),
    .step_end(sensor_step_end),
    .list_swap(list_swap),
    .write_valid(sensor_write),
    .write_address(sensor_write_address),
    .write_data(sensor_write_data),
    .segment_done(sensor_segment_done),
    .segment_words(sensor_words)
  );

  // event list
  logic         spike_write;
  logic [6:0]   spike_write_address;
  logic [127:0] spike_write_data;
  logic         spike_write_grant;
  logic [7:0]   spike_words;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [127:0] read_data;

  snf_event_list u_event_list (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .list_swap(list_swap),
    .sensor_write(sensor_write),
    .sensor_address(sensor_write_address),
    .sensor_data(sensor_write_data),
    .spike_write(spike_write),
    .spike_address(spike_write_address),
    .spike_data(spike_write_data),
    .spike_grant(spike_write_grant),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_pending(write_pending)
  );

  // window broadcast
  snf_window_tx u_window_tx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(list_swap),
    .sensor_words(sensor_words),
    .spike_words(spike_words),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit),
    .first_send(first_send)
  );

  // spike map, packer and output
  logic [1023:0] map_bits;
  logic [127:0]  octet_flags;

  snf_spike_map u_spike_map (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .spk_valid(spk_valid),
    .spk_mask(spk_mask),
    .mask_valid(mask_valid),
    .map_bits(map_bits),
    .octet_flags(octet_flags)
  );

  snf_spike_packer u_spike_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(fire_end),
    .list_swap(list_swap),
    .octet_flags(octet_flags),
    .map_bits(map_bits),
    .write_valid(spike_write),
    .write_address(spike_write_address),
    .write_data(spike_write_data),
    .write_grant(spike_write_grant),
    .busy(spike_packer_busy),
    .segment_done(spike_segment_done),
    .segment_words(spike_words)
  );

  logic        beat_ready;
  logic        beat_valid;
  logic        beat_empty;
  logic [9:0]  beat_neuron;
  logic        beat_last;

  snf_spike_stream u_spike_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(fire_end),
    .octet_flags(octet_flags),
    .map_bits(map_bits),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_empty(beat_empty),
    .beat_neuron(beat_neuron),
    .beat_last(beat_last),
    .busy(spike_stream_busy)
  );

  snf_spike_port u_spike_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_empty(beat_empty),
    .beat_neuron(beat_neuron),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .busy(spike_port_busy),
    .spike_tdata(spike_tdata),
    .spike_tvalid(spike_tvalid),
    .spike_tlast(spike_tlast),
    .spike_tready(spike_tready)
  );

  // APB crossing
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  snf_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_rst_n(apb_core_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  logic        access_start;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  snf_apb_target u_apb_target (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  // registers and configuration bus
  logic             frame_start;
  logic             frame_write;
  logic [CORES-1:0] frame_cores;
  logic [5:0]       frame_offset;
  logic [31:0]      frame_data;
  logic             frame_done;
  logic [31:0]      frame_read_data;

  snf_fabric_regs u_fabric_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .run(run),
    .step_pending(step_pending),
    .step_start(list_swap),
    .status_stopped(status_stopped),
    .status_ready(status_ready),
    .status_accumulate(status_accumulate),
    .status_fire(status_fire),
    .status_spike_busy(spike_stream_busy | spike_port_busy),
    .status_dropped(dropped),
    .step_cycles(step_cycles),
    .step_count(step_count),
    .drop_order_count(drop_order_count),
    .drop_range_count(drop_range_count),
    .drop_overflow_count(drop_overflow_count),
    .drop_clear(drop_clear),
    .frame_start(frame_start),
    .frame_write(frame_write),
    .frame_cores(frame_cores),
    .frame_offset(frame_offset),
    .frame_data(frame_data),
    .frame_done(frame_done),
    .frame_read_data(frame_read_data)
  );

  snf_cfg_master u_cfg_master (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_start(frame_start),
    .frame_write(frame_write),
    .frame_cores(frame_cores),
    .frame_offset(frame_offset),
    .frame_data(frame_data),
    .frame_done(frame_done),
    .frame_read_data(frame_read_data),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // cores
  snf_core u_core0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit[0]),
    .ctl_fire(ctl_fire),
    .ctl_done(ctl_done[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .spk_valid(spk_valid[0]),
    .spk_mask(spk_mask[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  snf_core u_core1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit[1]),
    .ctl_fire(ctl_fire),
    .ctl_done(ctl_done[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .spk_valid(spk_valid[1]),
    .spk_mask(spk_mask[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  snf_core u_core2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit[2]),
    .ctl_fire(ctl_fire),
    .ctl_done(ctl_done[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .spk_valid(spk_valid[2]),
    .spk_mask(spk_mask[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  snf_core u_core3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .win_valid(win_valid),
    .win_last(win_last),
    .win_data(win_data),
    .win_credit(win_credit[3]),
    .ctl_fire(ctl_fire),
    .ctl_done(ctl_done[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_data(cfg_data),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .spk_valid(spk_valid[3]),
    .spk_mask(spk_mask[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // The top's own chains on scan_in[8] (clk) and scan_in[9] (pclk) are stitched in
  // layout, so these pins have no logic in RTL.
  assign scan_out[TOP_SCAN_CHAINS-1:CORES*CORE_SCAN_CHAINS] = '0;

endmodule
