// Monitor of run r14: turns of retirement and release on the one broadcast channel of one_channel.diff
module channel_monitor (
  input logic clk,
  input logic rst_q,
  input logic release_wait,
  input logic release_wait_q,
  input logic retire_held_q,
  input logic retire_valid_q,
  input logic [39:0] retire_select_q,
  input logic [39:0] release_request,
  input logic [39:0] release_pick,
  input logic [5:0] release_held_q,
  input logic [5:0] retire_stream_q
);
  longint waits, helds, cycles, release_max, release_late, retire_late;
  longint release_len [40];
  logic [5:0] held_stream_q;
  logic held_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cycles++;
      if (release_wait) waits++;
      if (retire_held_q) helds++;
      if (release_wait_q && !(release_pick[release_held_q] && !retire_valid_q)) release_late++;
      if (held_q && !(retire_valid_q && retire_select_q[held_stream_q])) retire_late++;
      for (int s = 0; s < 40; s++) begin
        release_len[s] = release_request[s] ? release_len[s] + 1 : 0;
        if (release_len[s] > release_max) release_max = release_len[s];
      end
    end
    held_q <= retire_held_q && !rst_q;
    held_stream_q <= retire_stream_q;
  end

  final $display("CHANMON cycles=%0d release_waits=%0d held_picks=%0d release_late=%0d retire_late=%0d release_request_max=%0d",
                 cycles, waits, helds, release_late, retire_late, release_max);
endmodule

bind woc_order channel_monitor u_channel_monitor (.*);
