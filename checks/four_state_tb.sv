// Four-state bench: no control output of termite_woc is unknown once the reset has acted
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int GO_DELAY = 12;
  localparam int GRANT_DELAY = 6;
  localparam int CREDIT_DELAY = 4;
  localparam int MIN_TRAFFIC = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic gpu0_req_valid = 1'b0;
  logic gpu0_req_ready;
  logic [1:0] gpu0_req_attr = '0;
  logic [5:0] gpu0_req_stream = '0;
  logic [40:0] gpu0_req_line = '0;
  logic [1:0] gpu0_req_sector = '0;
  logic [7:0] gpu0_req_mask = '0;
  logic [255:0] gpu0_req_data = '0;
  logic gpu1_req_valid = 1'b0;
  logic gpu1_req_ready;
  logic [1:0] gpu1_req_attr = '0;
  logic [5:0] gpu1_req_stream = '0;
  logic [40:0] gpu1_req_line = '0;
  logic [1:0] gpu1_req_sector = '0;
  logic [7:0] gpu1_req_mask = '0;
  logic [255:0] gpu1_req_data = '0;

  logic fence0_valid;
  logic [5:0] fence0_stream;
  logic fence1_valid;
  logic [5:0] fence1_stream;

  logic link0_valid;
  logic [1:0] link0_opcode;
  logic [8:0] link0_tag;
  logic [40:0] link0_line;
  logic [1:0] link0_sector;
  logic [7:0] link0_mask;
  logic [255:0] link0_data;
  logic link0_credit = 1'b0;
  logic link1_valid;
  logic [1:0] link1_opcode;
  logic [8:0] link1_tag;
  logic [40:0] link1_line;
  logic [1:0] link1_sector;
  logic [7:0] link1_mask;
  logic [255:0] link1_data;
  logic link1_credit = 1'b0;

  logic host0_valid = 1'b0;
  logic host0_grant = 1'b0;
  logic [8:0] host0_tag = '0;
  logic host1_valid = 1'b0;
  logic host1_grant = 1'b0;
  logic [8:0] host1_tag = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  termite_woc dut (.*);

  always #0.5 clk = !clk;

  // Checked outputs
  localparam int SIGNALS = 18;
  string names [SIGNALS] = '{"gpu0_req_ready", "gpu1_req_ready", "fence0_valid", "fence0_stream",
                             "fence1_valid", "fence1_stream", "link0_valid", "link0_opcode", "link0_tag",
                             "link1_valid", "link1_opcode", "link1_tag", "ahb_hreadyout", "ahb_hresp",
                             "link0_credit", "link1_credit", "host0_valid", "host1_valid"};
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];

  function automatic logic [SIGNALS-1:0] unknown_now();
    logic [SIGNALS-1:0] flags;
    flags[0] = $isunknown(gpu0_req_ready);
    flags[1] = $isunknown(gpu1_req_ready);
    flags[2] = $isunknown(fence0_valid);
    flags[3] = $isunknown(fence0_stream);
    flags[4] = $isunknown(fence1_valid);
    flags[5] = $isunknown(fence1_stream);
    flags[6] = $isunknown(link0_valid);
    flags[7] = $isunknown(link0_opcode);
    flags[8] = $isunknown(link0_tag);
    flags[9] = $isunknown(link1_valid);
    flags[10] = $isunknown(link1_opcode);
    flags[11] = $isunknown(link1_tag);
    flags[12] = $isunknown(ahb_hreadyout);
    flags[13] = $isunknown(ahb_hresp);
    // The bench's own inputs are held to the same rule, since they answer the outputs.
    flags[14] = $isunknown(link0_credit);
    flags[15] = $isunknown(link1_credit);
    flags[16] = $isunknown({host0_valid, host0_grant, host0_tag});
    flags[17] = $isunknown({host1_valid, host1_grant, host1_tag});
    return flags;
  endfunction

  // Host side: GO for every write, a grant for every ownership request, a credit for every message
  typedef struct {
    int due;
    logic grant;
    logic [8:0] tag;
  } answer_t;

  answer_t answers [2][$];
  int credit_due [2][$];
  int cycle = 0;
  int accepted = 0;
  int sent = 0;
  int fences_done = 0;
  int ahb_transfers = 0;

  task automatic host_side(input int channel, input logic valid, input logic [1:0] opcode, input logic [8:0] tag);
    answer_t answer;
    if (valid !== 1'b1 || $isunknown({opcode, tag})) begin
      return;
    end
    sent++;
    credit_due[channel].push_back(cycle + CREDIT_DELAY);
    answer.tag = tag;
    answer.grant = opcode == 2'd2;
    answer.due = cycle + (answer.grant ? GRANT_DELAY : GO_DELAY);
    answers[channel].push_back(answer);
  endtask

  task automatic answer_host(input int channel, output logic valid, output logic grant, output logic [8:0] tag);
    valid = 1'b0;
    grant = 1'b0;
    tag = '0;
    if (answers[channel].size() > 0 && answers[channel][0].due <= cycle) begin
      valid = 1'b1;
      grant = answers[channel][0].grant;
      tag = answers[channel][0].tag;
      void'(answers[channel].pop_front());
    end
  endtask

  function automatic logic credit_now(input int channel);
    if (credit_due[channel].size() > 0 && credit_due[channel][0] <= cycle) begin
      void'(credit_due[channel].pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // GPU side: a few streams, mostly relaxed writes, with publishes and fences among them
  task automatic new_request(output logic valid, output logic [1:0] attr, output logic [5:0] stream,
                             output logic [40:0] line, output logic [1:0] sector, output logic [7:0] mask,
                             output logic [255:0] data);
    int kind;
    kind = $urandom_range(0, 19);
    valid = kind < 16;
    attr = kind < 12 ? 2'd0 : (kind < 14 ? 2'd1 : 2'd2);
    stream = 6'($urandom_range(0, 7));
    line = {9'($urandom), 32'($urandom)};
    sector = 2'($urandom);
    mask = 8'($urandom) | 8'h01;
    data = {8{32'($urandom)}};
  endtask

  // AHB: a read of ID or a counter, or a write of the park threshold, every 16 cycles
  logic ahb_data_write = 1'b0;

  task automatic ahb_side();
    ahb_hwdata = ahb_data_write ? 32'd48 : 32'd0;
    ahb_data_write = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    if (cycle % 16 == 5) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_hwrite = (cycle / 16) % 4 == 1;
      ahb_haddr = ahb_hwrite ? 12'h008 : 12'(4 * ((cycle / 16) % 12));
      ahb_data_write = ahb_hwrite;
      ahb_transfers++;
    end
  endtask

  // Stimulus and checks, both on the falling edge
  // Outputs are stable between rising edges, so a request offered here with ready high is taken at
  // the next rising edge.
  logic [SIGNALS-1:0] flags;
  logic take0;
  logic take1;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      flags = unknown_now();
      for (int index = 0; index < SIGNALS; index++) begin
        if (flags[index]) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end

      host_side(0, link0_valid, link0_opcode, link0_tag);
      host_side(1, link1_valid, link1_opcode, link1_tag);
      fences_done += (fence0_valid === 1'b1) + (fence1_valid === 1'b1);
      answer_host(0, host0_valid, host0_grant, host0_tag);
      answer_host(1, host1_valid, host1_grant, host1_tag);
      link0_credit = credit_now(0);
      link1_credit = credit_now(1);
      ahb_side();

      take0 = gpu0_req_valid && gpu0_req_ready === 1'b1;
      take1 = gpu1_req_valid && gpu1_req_ready === 1'b1;
      accepted += take0 + take1;
      if (cycle >= CHECK_CYCLES - 100) begin
        gpu0_req_valid = gpu0_req_valid && !take0;
        gpu1_req_valid = gpu1_req_valid && !take1;
      end else begin
        if (take0 || !gpu0_req_valid) begin
          new_request(gpu0_req_valid, gpu0_req_attr, gpu0_req_stream, gpu0_req_line, gpu0_req_sector,
                      gpu0_req_mask, gpu0_req_data);
        end
        if (take1 || !gpu1_req_valid) begin
          new_request(gpu1_req_valid, gpu1_req_attr, gpu1_req_stream, gpu1_req_line, gpu1_req_sector,
                      gpu1_req_mask, gpu1_req_data);
        end
      end
      @(negedge clk);
    end

    // Verdict
    $display("FOUR-STATE traffic: %0d requests accepted, %0d link messages, %0d fence completions, %0d AHB transfers",
             accepted, sent, fences_done, ahb_transfers);
    flags = '0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("FOUR-STATE unknown %s in %0d of %0d cycles, first in cycle %0d after the reset pin rose",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        flags[index] = 1'b1;
      end
    end
    if (flags != '0) begin
      $display("FOUR-STATE FAIL");
    end else if (accepted < MIN_TRAFFIC || sent < MIN_TRAFFIC) begin
      $display("FOUR-STATE FAIL too little traffic to judge");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
