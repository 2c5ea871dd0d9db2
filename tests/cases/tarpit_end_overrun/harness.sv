// Tarpit unit alone, for its end request assertion
//
// Packets hold the unit busy, so an end request waits in its register. With
// OVERRUN defined, a second end request comes while the first waits, which
// the arbiter never allows: the unit's assertion must stop the run. Without
// it, one end request comes, and the run must end with $finish. As in the
// top-level testbench, assertions are off until the first core reset, while
// end requests come with the registers at whatever the simulator gave them
// (+verilator+rand+reset).

`timescale 1ns/1ps

module harness;
  logic clock = 1'b0;
  logic core_reset = 1'b0;
  logic start = 1'b0;
  logic end_request = 1'b0;
  logic [105:0] memory_read_data = '0;

  always #0.5 clock = ~clock;

  frl_tarpit_unit u_unit (
    .clock                 (clock),
    .core_reset            (core_reset),
    .scan_en               (1'b0),
    .tarpit_window         (16'd0),
    .retry_limit           (8'd0),
    .age_tick              (16'd0),
    .age_limit             (8'd0),
    .prescale_tick         (1'b0),
    .can_take              (),
    .packet_wants          (start),
    .start                 (start),
    .new_slot              (1'b0),
    .slot                  (8'd7),
    .bucket                (9'd11),
    .sequence_number       (32'd0),
    .acknowledgment_number (32'd0),
    .syn                   (1'b0),
    .rst                   (1'b0),
    .end_request           (end_request),
    .end_waiting           (),
    .update_ack            (),
    .job                   (),
    .free_map              ('1),
    .release_valid         (),
    .release_bucket        (),
    .release_slot          (),
    .release_pop           (1'b0),
    .memory_enable         (),
    .memory_write          (),
    .memory_address        (),
    .memory_write_data     (),
    .memory_read_data      (memory_read_data)
  );

  initial begin
    $assertoff;

    // Before the first core reset: end requests on consecutive edges
    end_request = 1'b1;
    repeat (3) @(negedge clock);
    end_request = 1'b0;
    core_reset = 1'b1;
    repeat (4) @(negedge clock);
    $asserton;
    core_reset = 1'b0;
    start = 1'b1;
    repeat (2) @(negedge clock);
    end_request = 1'b1;
    @(negedge clock);
`ifdef OVERRUN
    @(negedge clock);
`endif
    end_request = 1'b0;
    repeat (8) @(negedge clock);
    $display("harness: end of run");
    $finish;
  end
endmodule
