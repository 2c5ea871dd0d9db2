// Crockett-FRL flow rate-limit and tarpit block.
//
// Descriptors pass an input register and are dispatched by flow index bits
// 1:0 to four banks, with a verdict queue entry reserved for each. The banks
// answer in dispatch order, and the merge sends verdicts in that order and
// hands tarpit jobs to the ACK partition against header slot credits. The
// register ring enters at the top node and returns through one register.

module frl_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         scan_en,
  // Bits 1:0 feed the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [21:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [21:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  // The window, most flags and the reserved bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [63:0]  verdict_data,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic         hdr_last,

  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [255:0] ack_data,
  output logic         ack_last,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Resets
  logic core_reset;
  logic ring_reset;

  frl_reset_sync u_core_reset_sync (
    .clock   (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  frl_reset_sync u_ring_reset_sync (
    .clock   (clk_ring),
    .reset_n (rst_ring_n),
    .reset   (ring_reset)
  );

  // Initialisation wait
  logic [6:0] init_count;
  logic       initialised;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      init_count <= 7'd0;
      initialised <= 1'b0;
    end else if (!initialised) begin
      init_count <= init_count + 7'd1;
      initialised <= (init_count == 7'd127);
    end
  end

  // Descriptor input register
  logic         descriptor_valid;
  logic         descriptor_taken;
  logic [10:0]  flow_index;
  logic [15:0]  length;
  logic [31:0]  sequence_number;
  logic [31:0]  acknowledgment_number;
  logic         syn;
  logic         rst;
  logic [31:0]  arrival_time;

  frl_skid_register #(.WIDTH(125)) u_descriptor_input (
    .clock     (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .open      (initialised),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   ({desc_data[146:115], desc_data[109:108], desc_data[90:0]}),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_taken),
    .out_data  ({arrival_time, rst, syn, acknowledgment_number, sequence_number, length, flow_index})
  );

  // Dispatch
  logic        queue_free;
  logic [3:0]  req_valid;
  logic [3:0]  req_ready;
  logic [90:0] req_data;

  frl_dispatch u_dispatch (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .descriptor_valid      (descriptor_valid),
    .descriptor_taken      (descriptor_taken),
    .flow_index            (flow_index),
    .length                (length),
    .sequence_number       (sequence_number),
    .acknowledgment_number (acknowledgment_number),
    .syn                   (syn),
    .rst                   (rst),
    .queue_free            (queue_free),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_data              (req_data)
  );

  // Bank responses
  logic [3:0]  rsp_valid;
  logic [84:0] rsp_data [4];
  logic        response_valid;
  logic [84:0] response_data;

  // Banks answer in dispatch order, one a cycle at most, so an AND-OR
  // select by rsp_valid is enough.
  always_comb begin
    response_data = 85'd0;
    for (int bank = 0; bank < 4; bank++) begin
      response_data = response_data | (rsp_data[bank] & {85{rsp_valid[bank]}});
    end
  end

  assign response_valid = |rsp_valid;

  // Verdict queue
  logic         head_valid;
  logic [122:0] head_descriptor;
  logic [84:0]  head_response;
  logic         pop;

  frl_verdict_queue u_verdict_queue (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .free            (queue_free),
    .allocate        (descriptor_taken),
    .allocate_data   ({acknowledgment_number, sequence_number, arrival_time, length, flow_index}),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_response   (head_response),
    .pop             (pop)
  );

  // Merge
  logic         jobs_enabled;
  logic [6:0]   header_credits;
  logic         job_denied;
  logic         merged_valid;
  logic         merged_ready;
  logic [63:0]  merged_data;
  logic         job_valid;
  logic [143:0] job_data;
  logic         free_valid;

  frl_merge u_merge (
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .flow_index            (head_descriptor[10:0]),
    .length                (head_descriptor[26:11]),
    .arrival_time          (head_descriptor[58:27]),
    .sequence_number       (head_descriptor[90:59]),
    .acknowledgment_number (head_descriptor[122:91]),
    .response              (head_response),
    .pop                   (pop),
    .jobs_enabled          (jobs_enabled),
    .header_credits        (header_credits),
    .job_denied            (job_denied),
    .verdict_valid         (merged_valid),
    .verdict_ready         (merged_ready),
    .verdict_data          (merged_data),
    .job_valid             (job_valid),
    .job_data              (job_data),
    .free_valid            (free_valid)
  );

  // Verdict output register
  frl_skid_register #(.WIDTH(64)) u_verdict_output (
    .clock     (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_data),
    .out_valid (verdict_valid),
    .out_ready (verdict_ready),
    .out_data  (verdict_data)
  );

  // Header input register
  logic         header_valid;
  logic         header_ready;
  logic [255:0] header_data;
  logic         header_last;

  frl_skid_register #(.WIDTH(257)) u_header_input (
    .clock     (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .open      (initialised),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   ({hdr_last, hdr_data}),
    .out_valid (header_valid),
    .out_ready (header_ready),
    .out_data  ({header_last, header_data})
  );

  // Egress output register
  logic         egress_valid;
  logic         egress_ready;
  logic [255:0] egress_data;
  logic         egress_last;
  logic         held_last;

  // The skid register's data flops have no reset, so ack_last is qualified
  // by ack_valid: no control output is unknown after reset.
  assign ack_last = ack_valid & held_last;

  frl_skid_register #(.WIDTH(257)) u_egress_output (
    .clock     (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .open      (1'b1),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .in_data   ({egress_last, egress_data}),
    .out_valid (ack_valid),
    .out_ready (ack_ready),
    .out_data  ({held_last, ack_data})
  );

  // Top ring node and registers
  logic        node_out_valid;
  logic [7:0]  node_out_data;
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;

  frl_ring_node u_node (
    .clk_ring       (clk_ring),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .core_open      (initialised),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  frl_top_registers u_registers (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .descriptor_taken (desc_valid & desc_ready),
    .verdict_sent     (verdict_valid & verdict_ready),
    .ack_request_sent (verdict_valid & verdict_ready & verdict_data[2]),
    .job_denied       (job_denied),
    .header_credits   (header_credits),
    .jobs_enabled     (jobs_enabled)
  );

  // Banks
  logic       bank_ring_valid [5];
  logic [7:0] bank_ring_data [5];

  assign bank_ring_valid[0] = node_out_valid;
  assign bank_ring_data[0] = node_out_data;

  frl_bank u_bank0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:2]),
    .scan_out       (scan_out[5:2]),
    .ring_in_valid  (bank_ring_valid[0]),
    .ring_in_data   (bank_ring_data[0]),
    .ring_out_valid (bank_ring_valid[1]),
    .ring_out_data  (bank_ring_data[1]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[0])
  );

  frl_bank u_bank1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:6]),
    .scan_out       (scan_out[9:6]),
    .ring_in_valid  (bank_ring_valid[1]),
    .ring_in_data   (bank_ring_data[1]),
    .ring_out_valid (bank_ring_valid[2]),
    .ring_out_data  (bank_ring_data[2]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[1])
  );

  frl_bank u_bank2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:10]),
    .scan_out       (scan_out[13:10]),
    .ring_in_valid  (bank_ring_valid[2]),
    .ring_in_data   (bank_ring_data[2]),
    .ring_out_valid (bank_ring_valid[3]),
    .ring_out_data  (bank_ring_data[3]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[2])
  );

  frl_bank u_bank3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:14]),
    .scan_out       (scan_out[17:14]),
    .ring_in_valid  (bank_ring_valid[3]),
    .ring_in_data   (bank_ring_data[3]),
    .ring_out_valid (bank_ring_valid[4]),
    .ring_out_data  (bank_ring_data[4]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[3])
  );

  // ACK partition
  logic       ack_ring_valid;
  logic [7:0] ack_ring_data;

  frl_ack u_ack (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:18]),
    .scan_out       (scan_out[21:18]),
    .ring_in_valid  (bank_ring_valid[4]),
    .ring_in_data   (bank_ring_data[4]),
    .ring_out_valid (ack_ring_valid),
    .ring_out_data  (ack_ring_data),
    .job_valid      (job_valid),
    .job_data       (job_data),
    .free_valid     (free_valid),
    .hdr_valid      (header_valid),
    .hdr_ready      (header_ready),
    .hdr_data       (header_data),
    .hdr_last       (header_last),
    .ack_valid      (egress_valid),
    .ack_ready      (egress_ready),
    .ack_data       (egress_data),
    .ack_last       (egress_last)
  );

  // Ring return register
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ack_ring_valid;
      ring_out_data <= ack_ring_data;
    end
  end

  // Own chains
  assign scan_out[1:0] = 2'b00;

endmodule
