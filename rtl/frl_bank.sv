// Flow bank partition
//
// The bank holds 512 token buckets in four token macros, 32 profiles and 256
// tarpit slots. One read-modify-write lane serves packets, the refill
// sweeper, slot releases and ring commands, and answers every request with a
// response exactly nine cycles after its transfer. The register ring passes
// through the bank's own node.

module frl_bank (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [90:0] req_data,
  output logic        rsp_valid,
  output logic [84:0] rsp_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  // Scan chains are stitched by the flow after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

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

  // Ring node
  logic        init_active;
  logic [6:0]  init_row;
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;

  frl_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .core_open      (~init_active),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  // Register block
  logic [15:0] tarpit_window;
  logic [7:0]  retry_limit;
  logic [15:0] age_tick;
  logic [7:0]  age_limit;
  logic        command_valid;
  logic [2:0]  command_kind;
  logic [8:0]  command_bucket;
  logic [63:0] command_entry;
  logic [4:0]  command_profile;
  logic        command_issued;
  logic        bucket_done;
  logic        bucket_read_done;
  logic [63:0] bucket_read_entry;
  logic        profile_done;
  logic [41:0] profile_read_entry;
  logic        profile_write_enable;
  logic [4:0]  profile_write_address;
  logic [45:0] profile_write_data;
  logic [8:0]  free_count;

  frl_bank_registers u_registers (
    .clock                 (clk_core),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .reg_request           (reg_request),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_done              (reg_done),
    .reg_read_data         (reg_read_data),
    .tarpit_window         (tarpit_window),
    .retry_limit           (retry_limit),
    .age_tick              (age_tick),
    .age_limit             (age_limit),
    .command_valid         (command_valid),
    .command_kind          (command_kind),
    .command_bucket        (command_bucket),
    .command_entry         (command_entry),
    .command_profile       (command_profile),
    .command_issued        (command_issued),
    .bucket_done           (bucket_done),
    .bucket_read_done      (bucket_read_done),
    .bucket_read_entry     (bucket_read_entry),
    .profile_done          (profile_done),
    .profile_read_entry    (profile_read_entry),
    .init_active           (init_active),
    .init_row              (init_row),
    .profile_write_enable  (profile_write_enable),
    .profile_write_address (profile_write_address),
    .profile_write_data    (profile_write_data),
    .rsp_valid             (rsp_valid),
    .rsp_verdict_reason    (rsp_data[3:0]),
    .free_count            (free_count)
  );

  // Arbiter
  logic       packet_waiting;
  logic       internal_valid;
  logic [2:0] internal_kind;
  logic [8:0] internal_bucket;
  logic [7:0] internal_slot;
  logic       release_valid;
  logic [8:0] release_bucket;
  logic [7:0] release_slot;
  logic       release_pop;
  logic       unit_end_waiting;

  frl_bank_arbiter u_arbiter (
    .clock           (clk_core),
    .core_reset      (core_reset),
    .packet_waiting  (packet_waiting),
    .internal_valid  (internal_valid),
    .internal_kind   (internal_kind),
    .internal_bucket (internal_bucket),
    .internal_slot   (internal_slot),
    .req_ready       (req_ready),
    .release_valid   (release_valid),
    .release_bucket  (release_bucket),
    .release_slot    (release_slot),
    .release_pop     (release_pop),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .command_bucket  (command_bucket),
    .command_issued  (command_issued),
    .end_waiting     (unit_end_waiting),
    .init_active     (init_active),
    .init_row        (init_row)
  );

  // Lane
  logic             prescale_tick;
  logic [3:0]       token_read_enable;
  logic [6:0]       token_read_address;
  logic [3:0][63:0] token_read_data;
  logic [3:0]       token_write_enable;
  logic [6:0]       token_write_address;
  logic [63:0]      token_write_data;
  logic             profile_read_enable;
  logic [4:0]       profile_read_address;
  // Profile bits 45:42 are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]      profile_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             offer_valid;
  logic [7:0]       offer_slot;
  logic             slot_take;
  logic [7:0]       slot_take_number;
  logic             slot_return;
  logic [7:0]       slot_return_number;
  logic             unit_can_take;
  logic             unit_wanted;
  logic             unit_start;
  logic             unit_new_slot;
  logic [7:0]       unit_slot;
  logic [8:0]       unit_bucket;
  logic [31:0]      unit_sequence;
  logic [31:0]      unit_acknowledgment;
  logic             unit_syn;
  logic             unit_rst;
  logic             unit_end;
  logic             unit_update_ack;
  logic [79:0]      unit_job;

  frl_bank_lane u_lane (
    .clock                (clk_core),
    .core_reset           (core_reset),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .packet_waiting       (packet_waiting),
    .internal_valid       (internal_valid),
    .internal_kind        (internal_kind),
    .internal_bucket      (internal_bucket),
    .internal_slot        (internal_slot),
    .init_active          (init_active),
    .init_row             (init_row),
    .command_entry        (command_entry),
    .command_profile      (command_profile),
    .bucket_done          (bucket_done),
    .bucket_read_done     (bucket_read_done),
    .bucket_read_entry    (bucket_read_entry),
    .profile_done         (profile_done),
    .profile_read_entry   (profile_read_entry),
    .prescale_tick        (prescale_tick),
    .token_read_enable    (token_read_enable),
    .token_read_address   (token_read_address),
    .token_read_data      (token_read_data),
    .token_write_enable   (token_write_enable),
    .token_write_address  (token_write_address),
    .token_write_data     (token_write_data),
    .profile_read_enable  (profile_read_enable),
    .profile_read_address (profile_read_address),
    .profile_read_data    (profile_read_data[41:0]),
    .offer_valid          (offer_valid),
    .offer_slot           (offer_slot),
    .slot_take            (slot_take),
    .slot_take_number     (slot_take_number),
    .slot_return          (slot_return),
    .slot_return_number   (slot_return_number),
    .unit_can_take        (unit_can_take),
    .unit_wanted          (unit_wanted),
    .unit_start           (unit_start),
    .unit_new_slot        (unit_new_slot),
    .unit_slot            (unit_slot),
    .unit_bucket          (unit_bucket),
    .unit_sequence        (unit_sequence),
    .unit_acknowledgment  (unit_acknowledgment),
    .unit_syn             (unit_syn),
    .unit_rst             (unit_rst),
    .unit_end             (unit_end),
    .unit_update_ack      (unit_update_ack),
    .unit_job             (unit_job)
  );

  // Free map
  logic [255:0] free_map;

  frl_slot_map u_slot_map (
    .clock          (clk_core),
    .core_reset     (core_reset),
    .take           (slot_take),
    .take_slot      (slot_take_number),
    .give_back      (slot_return),
    .give_back_slot (slot_return_number),
    .offer_valid    (offer_valid),
    .offer_slot     (offer_slot),
    .free_map       (free_map),
    .free_count     (free_count)
  );

  // Tarpit unit
  logic         tarpit_enable;
  logic         tarpit_write;
  logic [7:0]   tarpit_address;
  logic [105:0] tarpit_write_data;
  // Tarpit entry bits 127:106 are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] tarpit_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  frl_tarpit_unit u_tarpit_unit (
    .clock                 (clk_core),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .tarpit_window         (tarpit_window),
    .retry_limit           (retry_limit),
    .age_tick              (age_tick),
    .age_limit             (age_limit),
    .prescale_tick         (prescale_tick),
    .can_take              (unit_can_take),
    .packet_wants          (unit_wanted),
    .start                 (unit_start),
    .new_slot              (unit_new_slot),
    .slot                  (unit_slot),
    .bucket                (unit_bucket),
    .sequence_number       (unit_sequence),
    .acknowledgment_number (unit_acknowledgment),
    .syn                   (unit_syn),
    .rst                   (unit_rst),
    .end_request           (unit_end),
    .end_waiting           (unit_end_waiting),
    .update_ack            (unit_update_ack),
    .job                   (unit_job),
    .free_map              (free_map),
    .release_valid         (release_valid),
    .release_bucket        (release_bucket),
    .release_slot          (release_slot),
    .release_pop           (release_pop),
    .memory_enable         (tarpit_enable),
    .memory_write          (tarpit_write),
    .memory_address        (tarpit_address),
    .memory_write_data     (tarpit_write_data),
    .memory_read_data      (tarpit_read_data[105:0])
  );

  // Memories
  frl_mem_bucket u_bucket0 (
    .clock         (clk_core),
    .read_enable   (token_read_enable[0]),
    .read_address  (token_read_address),
    .read_data     (token_read_data[0]),
    .write_enable  (token_write_enable[0]),
    .write_address (token_write_address),
    .write_data    (token_write_data)
  );

  frl_mem_bucket u_bucket1 (
    .clock         (clk_core),
    .read_enable   (token_read_enable[1]),
    .read_address  (token_read_address),
    .read_data     (token_read_data[1]),
    .write_enable  (token_write_enable[1]),
    .write_address (token_write_address),
    .write_data    (token_write_data)
  );

  frl_mem_bucket u_bucket2 (
    .clock         (clk_core),
    .read_enable   (token_read_enable[2]),
    .read_address  (token_read_address),
    .read_data     (token_read_data[2]),
    .write_enable  (token_write_enable[2]),
    .write_address (token_write_address),
    .write_data    (token_write_data)
  );

  frl_mem_bucket u_bucket3 (
    .clock         (clk_core),
    .read_enable   (token_read_enable[3]),
    .read_address  (token_read_address),
    .read_data     (token_read_data[3]),
    .write_enable  (token_write_enable[3]),
    .write_address (token_write_address),
    .write_data    (token_write_data)
  );

  frl_mem_profile u_profile (
    .clock         (clk_core),
    .read_enable   (profile_read_enable),
    .read_address  (profile_read_address),
    .read_data     (profile_read_data),
    .write_enable  (profile_write_enable),
    .write_address (profile_write_address),
    .write_data    (profile_write_data)
  );

  frl_mem_tarpit u_tarpit (
    .clock      (clk_core),
    .enable     (tarpit_enable),
    .write      (tarpit_write),
    .address    (tarpit_address),
    .write_data ({22'd0, tarpit_write_data}),
    .read_data  (tarpit_read_data)
  );

endmodule
