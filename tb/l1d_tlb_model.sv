`timescale 1ns/1ps

module l1d_tlb_model
  import erne_l1d_pkg::*;
  import l1d_ref_model::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                rst_l2_n,

  input  logic                tlb_req_valid,
  output logic                tlb_req_ready,
  input  logic [PPN_BITS-1:0] tlb_req_vpn,
  output logic                tlb_resp_valid,
  input  logic                tlb_resp_ready,
  output logic [PPN_BITS-1:0] tlb_resp_ppn,
  output logic [1:0]          tlb_resp_size,
  output logic                tlb_resp_fault
);

  typedef struct {
    bit [35:0] vpn;
    bit [35:0] ppn;
    bit [1:0] size;
    bit fault;
    longint due;
    longint epoch;
  } answer_t;

  answer_t answers [$];
  int core_reset_edges;
  longint edge_number;
  longint last_due;

  initial begin
    tlb_req_ready = 0;
    tlb_resp_valid = 0;
    tlb_resp_ppn = 0;
    tlb_resp_size = 0;
    tlb_resp_fault = 0;
    core_reset_edges = 0;
    last_due = 0;
  end

  function automatic answer_t look_up(bit [35:0] vpn);
    answer_t answer;
    translation_t translation;
    bit [35:0] noise;
    translation = env.pages.translate({vpn, 12'h000});
    noise = {env.random.next()[3:0], env.random.next()};
    answer.vpn = vpn;
    answer.fault = translation.fault;
    answer.size = translation.size;
    answer.ppn = translation.physical[47:12];
    if (translation.fault) begin
      answer.ppn = noise;
      answer.size = 2'(env.random.range(0, 2));
    end else if (translation.size == PAGE_64K) begin
      answer.ppn[3:0] = noise[3:0];
    end else if (translation.size == PAGE_2M) begin
      answer.ppn[8:0] = noise[8:0];
    end
    return answer;
  endfunction

  always @(negedge rst_l2_n) begin
    tlb_req_ready = 0;
    tlb_resp_valid = 0;
  end

  always @(posedge clk_core) begin
    edge_number = env.cycle;

    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && (tlb_req_valid || tlb_resp_ready)) begin
        env.board.fail($sformatf("edge %0d: tlb_req_valid %0d tlb_resp_ready %0d while clk_core is in reset", edge_number, tlb_req_valid, tlb_resp_ready));
      end
    end else begin
      core_reset_edges = 0;
    end

    if (!rst_l2_n) begin
      answers.delete();
      last_due = 0;
    end else if (rst_core_n) begin
      if (tlb_resp_valid && tlb_resp_ready) begin
        void'(answers.pop_front());
      end
      if (tlb_req_valid && tlb_req_ready) begin
        answer_t answer;
        env.tlb_requests++;
        if (env.tlb_requests_for.exists(tlb_req_vpn)) begin
          env.tlb_requests_for[tlb_req_vpn]++;
        end else begin
          env.tlb_requests_for[tlb_req_vpn] = 1;
        end
        if (!env.board.accessed_pages.exists(tlb_req_vpn)) begin
          env.board.fail($sformatf("edge %0d: L2 TLB request for page %09h, which no request used", edge_number, tlb_req_vpn));
        end
        foreach (answers[index]) begin
          if (answers[index].vpn == tlb_req_vpn && answers[index].epoch == env.board.flush_events) begin
            env.board.fail($sformatf("edge %0d: second L2 TLB request for page %09h while the first is outstanding", edge_number, tlb_req_vpn));
          end
        end
        answer = look_up(tlb_req_vpn);
        answer.epoch = env.board.flush_events;
        answer.due = edge_number + longint'(env.random.range(env.tlb_latency_min, env.tlb_latency_max));
        if (tlb_req_vpn == env.tlb_slow_vpn) begin
          answer.due = edge_number + longint'(env.tlb_slow_latency);
        end
        if (answer.due < last_due) begin
          answer.due = last_due;
        end
        last_due = answer.due;
        answers.push_back(answer);
        if (answers.size() > TLB_OUTSTANDING) begin
          env.board.fail($sformatf("edge %0d: %0d L2 TLB requests outstanding", edge_number, answers.size()));
        end
      end
    end

    // drive for the next edge
    #(env.drive_delay);
    tlb_req_ready = 0;
    tlb_resp_valid = 0;
    if (rst_l2_n) begin
      tlb_req_ready = env.random.chance(env.tlb_ready_percent);
      if (answers.size() > 0 && answers[0].due <= edge_number + 1) begin
        tlb_resp_valid = 1;
        tlb_resp_ppn = answers[0].ppn;
        tlb_resp_size = answers[0].size;
        tlb_resp_fault = answers[0].fault;
      end
    end
  end

endmodule
