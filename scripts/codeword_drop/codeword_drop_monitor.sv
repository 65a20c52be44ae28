// Trace of packet transfers and decoder buffer slots for the codeword-drop reproduction
module codeword_drop_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        pkt_valid,
  input logic        pkt_ready,
  input logic [63:0] pkt_data,
  input logic [15:0] pkt_port_id,
  input logic        pkt_eof,
  input logic [2:0]  pkt_bytes,
  input logic        pkt_error,
  input logic        pkt_last_fragment,
  input logic        buffer_in_valid,
  input logic        buffer_in_first,
  input logic        buffer_slot_found,
  input logic [3:0]  buffer_slot_busy,
  input logic        decoder_valid,
  input logic        decoder_ready,
  input logic        decoder_status,
  input logic [63:0] decoder_data
);

  int     trace = 0;
  string  path;
  longint cycle = 0;
  int     codeword = 0;
  int     status_beats = 0;
  int     hold_from = -1;
  int     hold_to = -1;
  bit     hold_level = 1'b0;
  bit     forced = 1'b0;

  initial begin
    if ($value$plusargs("drop_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $display("ERROR: cannot open %s", path);
    end
    void'($value$plusargs("hold_from_codeword=%d", hold_from));
    void'($value$plusargs("hold_to_codeword=%d", hold_to));
  end

  // P cycle data port_id eof bytes error last_fragment
  // C cycle codeword slot_busy, a codeword given a slot
  // D cycle codeword slot_busy, a codeword dropped for lack of a slot
  // S cycle status_beat failed, a codeword status beat leaving the decoder
  always @(posedge core_clk) begin
    cycle++;
    if (trace != 0 && core_rst_n) begin
      if (pkt_valid && pkt_ready)
        $fdisplay(trace, "P %0d %016h %04h %0d %0d %0d %0d", cycle, pkt_data, pkt_port_id, pkt_eof, pkt_bytes, pkt_error,
                  pkt_last_fragment);
      if (buffer_in_valid && buffer_in_first) begin
        $fdisplay(trace, "%s %0d %0d %04b", buffer_slot_found ? "C" : "D", cycle, codeword, buffer_slot_busy);
        if (hold_from >= 0 && codeword == hold_from)
          hold_level <= 1'b1;
        if (hold_from >= 0 && codeword == hold_to)
          hold_level <= 1'b0;
        codeword++;
      end
      if (decoder_valid && decoder_ready && decoder_status) begin
        $fdisplay(trace, "S %0d %0d %0d", cycle, status_beats, decoder_data[0]);
        status_beats++;
      end
    end
  end

  // pkt_ready held low over the testbench's own driver, from the first word of one codeword
  // at the decoder input to the first word of another (counted from 0 at the first codeword
  // in sync, dropped ones included). It changes on the falling edge, away from the sampling.
  always @(negedge core_clk) begin
    if (hold_level && !forced) begin
      force dstc_tb.pkt_ready = 1'b0;
      forced = 1'b1;
      $display("HOLD pkt_ready forced low at core cycle %0d, decoder codeword %0d", cycle, hold_from);
    end
    if (!hold_level && forced) begin
      release dstc_tb.pkt_ready;
      forced = 1'b0;
      $display("HOLD pkt_ready released at core cycle %0d, decoder codeword %0d", cycle, hold_to);
    end
  end

  final begin
    if (trace != 0)
      $fclose(trace);
  end

endmodule

bind dstc_tb codeword_drop_monitor u_codeword_drop_monitor (
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .pkt_valid         (pkt_valid),
  .pkt_ready         (pkt_ready),
  .pkt_data          (pkt_data),
  .pkt_port_id       (pkt_port_id),
  .pkt_eof           (pkt_eof),
  .pkt_bytes         (pkt_bytes),
  .pkt_error         (pkt_error),
  .pkt_last_fragment (pkt_last_fragment),
  .buffer_in_valid   (dut.u_rs_decoder.u_buffer.in_valid),
  .buffer_in_first   (dut.u_rs_decoder.u_buffer.in_first),
  .buffer_slot_found (dut.u_rs_decoder.u_buffer.slot_found),
  .buffer_slot_busy  (dut.u_rs_decoder.u_buffer.slot_busy),
  .decoder_valid     (dut.u_rs_decoder.dec_valid),
  .decoder_ready     (dut.u_rs_decoder.dec_ready),
  .decoder_status    (dut.u_rs_decoder.dec_status),
  .decoder_data      (dut.u_rs_decoder.dec_data)
);
