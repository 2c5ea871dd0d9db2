// Four-state reset check of frl_top, frl_bank and frl_ack side by side, for Icarus
module frl_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Each reset is held for 64 clk_core cycles (60 ns), which covers the four
  // clk_ring cycles that a reset needs.
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 300;
  localparam int SETTLE_CYCLES = 4;

  // Clocks, as in the top-level bench
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #0.4717 clk_core = ~clk_core;

  initial begin
    #3.217;
    forever #4.0 clk_ring = ~clk_ring;
  end

  // Top
  logic [21:0]  top_scan_out;
  logic         top_desc_ready;
  logic         top_verdict_valid;
  logic [63:0]  top_verdict_data;
  logic         top_hdr_ready;
  logic         top_ack_valid;
  logic [255:0] top_ack_data;
  logic         top_ack_last;
  logic         top_ring_out_valid;
  logic [7:0]   top_ring_out_data;

  frl_top u_top (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_in        (22'd0),
    .scan_out       (top_scan_out),
    .desc_valid     (1'b0),
    .desc_ready     (top_desc_ready),
    .desc_data      (192'd0),
    .verdict_valid  (top_verdict_valid),
    .verdict_ready  (1'b1),
    .verdict_data   (top_verdict_data),
    .hdr_valid      (1'b0),
    .hdr_ready      (top_hdr_ready),
    .hdr_data       (256'd0),
    .hdr_last       (1'b0),
    .ack_valid      (top_ack_valid),
    .ack_ready      (1'b1),
    .ack_data       (top_ack_data),
    .ack_last       (top_ack_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (top_ring_out_valid),
    .ring_out_data  (top_ring_out_data)
  );

  // Bank partition alone
  logic        bank_req_ready;
  logic        bank_rsp_valid;
  logic [84:0] bank_rsp_data;
  logic        bank_ring_out_valid;
  logic [7:0]  bank_ring_out_data;
  logic [3:0]  bank_scan_out;

  frl_bank u_bank (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .req_valid      (1'b0),
    .req_ready      (bank_req_ready),
    .req_data       (91'd0),
    .rsp_valid      (bank_rsp_valid),
    .rsp_data       (bank_rsp_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (bank_ring_out_valid),
    .ring_out_data  (bank_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out)
  );

  // ACK partition alone
  logic         ack_free_valid;
  logic         ack_hdr_ready;
  logic         ack_ack_valid;
  logic [255:0] ack_ack_data;
  logic         ack_ack_last;
  logic         ack_ring_out_valid;
  logic [7:0]   ack_ring_out_data;
  logic [3:0]   ack_scan_out;

  frl_ack u_ack (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .job_valid      (1'b0),
    .job_data       (144'd0),
    .free_valid     (ack_free_valid),
    .hdr_valid      (1'b0),
    .hdr_ready      (ack_hdr_ready),
    .hdr_data       (256'd0),
    .hdr_last       (1'b0),
    .ack_valid      (ack_ack_valid),
    .ack_ready      (1'b1),
    .ack_data       (ack_ack_data),
    .ack_last       (ack_ack_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ack_ring_out_valid),
    .ring_out_data  (ack_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (ack_scan_out)
  );

  // Control outputs
  localparam int CONTROLS = 14;

  string       control_name [CONTROLS];
  logic [CONTROLS-1:0] control_value;

  initial begin
    control_name[0] = "frl_top desc_ready";
    control_name[1] = "frl_top verdict_valid";
    control_name[2] = "frl_top hdr_ready";
    control_name[3] = "frl_top ack_valid";
    control_name[4] = "frl_top ack_last";
    control_name[5] = "frl_top ring_out_valid";
    control_name[6] = "frl_bank req_ready";
    control_name[7] = "frl_bank rsp_valid";
    control_name[8] = "frl_bank ring_out_valid";
    control_name[9] = "frl_ack free_valid";
    control_name[10] = "frl_ack hdr_ready";
    control_name[11] = "frl_ack ack_valid";
    control_name[12] = "frl_ack ack_last";
    control_name[13] = "frl_ack ring_out_valid";
  end

  assign control_value = {ack_ring_out_valid, ack_ack_last, ack_ack_valid, ack_hdr_ready, ack_free_valid,
                          bank_ring_out_valid, bank_rsp_valid, bank_req_ready,
                          top_ring_out_valid, top_ack_last, top_ack_valid, top_hdr_ready, top_verdict_valid,
                          top_desc_ready};

  // Check on every clk_core edge
  string phase = "both resets";
  bit    checking = 1'b0;
  int    cycle = 0;
  int    edges_checked = 0;
  int    unknown_count [CONTROLS];
  int    first_unknown_cycle [CONTROLS];
  string first_unknown_phase [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      first_unknown_cycle[index] = -1;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      edges_checked <= edges_checked + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_value[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown_cycle[index] = cycle;
            first_unknown_phase[index] = phase;
            $display("RESET X %s is %b at cycle %0d (%0.3f ns), %s", control_name[index], control_value[index],
                     cycle, $realtime, phase);
          end
          unknown_count[index] = unknown_count[index] + 1;
        end
      end
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Reset sequence
  int unknown_total;

  initial begin
    $display("RESET X both resets asserted for %0d cycles", RESET_CYCLES);
    wait_cycles(RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    phase = "after both resets";
    wait_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    wait_cycles(RUN_CYCLES);

    @(negedge clk_core);
    rst_core_n = 1'b0;
    phase = "core reset alone";
    wait_cycles(RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    phase = "after the core reset";
    wait_cycles(RUN_CYCLES);

    @(negedge clk_core);
    rst_ring_n = 1'b0;
    phase = "ring reset alone";
    wait_cycles(RESET_CYCLES);
    @(negedge clk_core);
    rst_ring_n = 1'b1;
    phase = "after the ring reset";
    wait_cycles(RUN_CYCLES);

    // Summary
    unknown_total = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0)
        $display("RESET X %s unknown on %0d edges, first at cycle %0d (%s)", control_name[index],
                 unknown_count[index], first_unknown_cycle[index], first_unknown_phase[index]);
      unknown_total += unknown_count[index];
    end
    $display("RESET X %0d edges checked, %0d control outputs, %0d unknown values", edges_checked, CONTROLS,
             unknown_total);
    if (unknown_total == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
