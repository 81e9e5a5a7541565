// Proof that the spike stream is busy with an idle spike port only while the
// spike packer is busy too
module snf_spike_busy (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic list_swap,
  input logic write_grant_free,
  input logic spike_tready,
  input logic [1023:0] map_bits
);

  logic [127:0] octet_flags;

  always_comb begin
    for (int k = 0; k < 128; k++)
      octet_flags[k] = |map_bits[8*k +: 8];
  end

  logic       beat_ready;
  logic       beat_valid;
  logic       beat_empty;
  logic [9:0] beat_neuron;
  logic       beat_last;
  logic       stream_busy;
  logic       port_busy;
  logic       packer_busy;
  logic       write_valid;
  logic       write_grant;

  assign write_grant = write_valid & write_grant_free;

  snf_spike_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .octet_flags(octet_flags),
    .map_bits(map_bits),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_empty(beat_empty),
    .beat_neuron(beat_neuron),
    .beat_last(beat_last),
    .busy(stream_busy)
  );

  snf_spike_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_empty(beat_empty),
    .beat_neuron(beat_neuron),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .busy(port_busy),
    .spike_tdata(),
    .spike_tvalid(),
    .spike_tlast(),
    .spike_tready(spike_tready)
  );

  // The failing variant gives the packer an empty map, so that it finishes at
  // once while the stream still walks the octets.
  logic [127:0] packer_flags;

`ifdef FAST_PACKER
  assign packer_flags = '0;
`else
  assign packer_flags = octet_flags;
`endif

  snf_spike_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .list_swap(list_swap),
    .octet_flags(packer_flags),
    .map_bits(map_bits),
    .write_valid(write_valid),
    .write_address(),
    .write_data(),
    .write_grant(write_grant),
    .busy(packer_busy),
    .segment_done(),
    .segment_words()
  );

  `include "start_in_reset.svh"

  // environment
  // The fire phase begins only once all three units are idle, and none of
  // them starts again before it ends, so the start pulse (fire_end) finds
  // them idle. The map is held from one start to the next, which a constant
  // map covers.
  always_comb begin
    if (start)
      assume (!stream_busy && !port_busy && !packer_busy);
  end

  always_ff @(posedge clk) begin
    if (started)
      assume (map_bits == $past(map_bits));
  end

  // invariants for the induction
  // Until the stream's first take both pickers walk the same octets in step.
  // From the first beat on the stream holds an octet in every cycle until its
  // last beat, so the port stays busy.
  logic beat_seen;
  logic just_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      beat_seen <= 1'b0;
    else if (beat_valid)
      beat_seen <= 1'b1;
    just_loaded <= rst_n && start;
  end

`ifndef NO_HELPERS
  wire stream_waiting = stream_busy && !u_stream.current_valid && !u_stream.empty_step;

  always_comb begin
    if (started && rst_n) begin
      port_skid: assert (!u_port.skid_valid || u_port.out_valid);
      if (!stream_busy) begin
        stream_idle: assert (!u_stream.current_valid && !u_stream.empty_step
                             && u_stream.u_picker.pending == '0 && !u_stream.u_picker.select_valid
                             && !u_stream.u_picker.octet_valid);
      end
      if (!packer_busy) begin
        packer_idle: assert (!u_packer.write_valid && u_packer.u_picker.pending == '0
                             && !u_packer.u_picker.select_valid && !u_packer.u_picker.octet_valid);
      end
      if (!just_loaded) begin
        stream_refilled: assert (u_stream.u_picker.select_valid || u_stream.u_picker.pending == '0);
        packer_refilled: assert (u_packer.u_picker.select_valid || u_packer.u_picker.pending == '0);
      end
      if (u_stream.current_valid && !u_stream.u_picker.octet_valid) begin
        stream_drained: assert (!u_stream.u_picker.select_valid && u_stream.u_picker.pending == '0);
      end
      if (u_stream.empty_step) begin
        empty_first: assert (stream_busy && !beat_seen && !port_busy && packer_busy
                             && !u_stream.current_valid && u_stream.u_picker.pending == '0
                             && !u_stream.u_picker.select_valid && !u_stream.u_picker.octet_valid);
      end
      if (stream_busy && !beat_seen) begin
        no_beat_yet: assert (!port_busy);
      end
      if (stream_waiting) begin
        same_pending: assert (u_stream.u_picker.pending == u_packer.u_picker.pending);
        same_select: assert (u_stream.u_picker.select_valid == u_packer.u_picker.select_valid);
        same_octet: assert (u_stream.u_picker.octet_valid == u_packer.u_picker.octet_valid);
        not_written: assert (!u_packer.write_valid && packer_busy && !beat_seen);
        stream_has_work: assert (u_stream.u_picker.pending != '0 || u_stream.u_picker.select_valid
                                 || u_stream.u_picker.octet_valid);
      end
      if (stream_busy && u_stream.current_valid && !beat_seen) begin
        first_beat: assert (u_packer.write_valid && packer_busy);
      end
      if (stream_busy && beat_seen) begin
        streaming: assert (port_busy && u_stream.current_valid);
      end
    end
  end
`endif

  // claim
  always_comb begin
    if (started && rst_n && stream_busy && !port_busy)
      packer_busy_too: assert (packer_busy);
  end

  // reach
  // The stream waits for its first octet, and a later step ends while the
  // port holds a beat.
  logic second_step = 1'b0;

  always_ff @(posedge clk) begin
    if (started && rst_n && start && beat_seen)
      second_step <= 1'b1;
  end

  always_comb begin
    if (started && rst_n) begin
      waiting_first: cover (stream_busy && !port_busy && u_stream.u_picker.octet_valid);
      second_step_ends: cover (second_step && beat_valid && beat_last && port_busy);
    end
  end

endmodule
