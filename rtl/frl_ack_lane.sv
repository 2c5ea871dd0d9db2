// One ACK lane.
//
// A lane is granted a read of one header slot, captures the fields of the
// frame from both macros and then spends eight cycles on the checksums. The
// IPv4 checksum is the header's, updated by RFC 1624 for the four changed
// words, and the TCP checksum is summed afresh over the pseudo-header and the
// new TCP header, two words a cycle into a wide sum that is folded at the end.

module frl_ack_lane (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [255:0] first_data,
  // Bytes 46, 47 and 50 to 63 of a header are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] second_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         take_first,
  input  logic         take_second,
  output logic         may_read,
  output logic         holds_read,
  output logic         first_ready,
  output logic         second_ready,
  output logic [255:0] first_beat,
  output logic [255:0] second_beat
);

  function automatic logic [15:0] word(input logic [15:0] bytes);
    return {bytes[7:0], bytes[15:8]};
  endfunction

  // Lane state
  // A read may be granted up to two cycles before the frame in hand has
  // left. Its data stays on the macro outputs, since no other read is granted
  // until this lane has captured it and writes leave the outputs alone.
  logic       pending;
  logic       full;
  logic       first_sent;
  logic [2:0] step;
  logic       capture;

  assign capture = pending && (!full || take_second);
  assign holds_read = pending;
  assign may_read = !pending && (!full || step >= 3'd5);
  assign first_ready = full && !first_sent && step >= 3'd6;
  assign second_ready = full && first_sent && step == 3'd7;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending <= 1'b0;
      full <= 1'b0;
      first_sent <= 1'b0;
      step <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (capture) begin
        pending <= 1'b0;
      end

      if (capture) begin
        full <= 1'b1;
      end else if (take_second) begin
        full <= 1'b0;
      end

      if (capture || take_second) begin
        first_sent <= 1'b0;
      end else if (take_first) begin
        first_sent <= 1'b1;
      end

      if (capture) begin
        step <= '0;
      end else if (full && step != 3'd7) begin
        step <= step + 3'd1;
      end
    end
  end

  // Frame fields, in header byte order
  logic [95:0] macs;
  logic [15:0] ethertype;
  logic [7:0]  version;
  logic [7:0]  service;
  logic [15:0] identification;
  logic [15:0] fragment;
  logic [15:0] protocol;
  logic [63:0] addresses;
  logic [31:0] ports;
  logic [63:0] numbers;
  logic [15:0] window;
  logic        frame_clock;

  frl_clock_gate u_frame_gate (
    .clock       (clk_core),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    macs <= first_data[95:0];
    ethertype <= first_data[111:96];
    version <= first_data[119:112];
    service <= first_data[127:120];
    identification <= first_data[159:144];
    fragment <= first_data[175:160];
    protocol <= first_data[191:176];
    addresses <= {second_data[15:0], first_data[255:208]};
    ports <= second_data[47:16];
    numbers <= second_data[111:48];
    window <= second_data[143:128];
  end

  // Checksum steps
  // Each checksum adds two words a step. The words for the next step are
  // registered a cycle ahead, the first pair straight from the macro
  // outputs, so that every sum starts at flops.
  logic ip_adding;
  logic ip_folding;
  logic tcp_adding;
  logic tcp_folding;

  assign ip_adding = full && step <= 3'd2;
  assign ip_folding = full && (step == 3'd3 || step == 3'd4);
  assign tcp_adding = full && step <= 3'd5;
  assign tcp_folding = full && step == 3'd6;

  // IPv4 checksum
  // The new words are 0x45 with the type of service, 40, 0x4000 and 0x4006.
  // The type of service cancels against the old word, and the new words with
  // that remainder add up to 0xC62D, so we add the inverted old words and the
  // inverted version byte to it, and fold the sum twice.
  logic [18:0] ip_sum;
  logic [15:0] ip_first;
  logic [15:0] ip_second;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      ip_first <= ~word(first_data[207:192]);
      ip_second <= ~word(first_data[143:128]);
    end else begin
      case (step)
        3'd0: begin
          ip_first <= ~word(fragment);
          ip_second <= ~word(protocol);
        end
        3'd1: begin
          ip_first <= {~version, 8'h00};
          ip_second <= '0;
        end
        default: begin
          ip_first <= '0;
          ip_second <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      ip_sum <= 19'h0C62D;
    end else if (ip_adding) begin
      ip_sum <= ip_sum + {3'd0, ip_first} + {3'd0, ip_second};
    end else if (ip_folding) begin
      ip_sum <= {3'd0, ip_sum[15:0]} + {16'd0, ip_sum[18:16]};
    end
  end

  assign ip_checksum = ~ip_sum[15:0];

  // TCP checksum
  // The pseudo-header's protocol and length and the new data offset and
  // flags add up to 0x502A. The urgent pointer and the checksum are 0.
  logic [19:0] tcp_sum;
  logic [15:0] tcp_first;
  logic [15:0] tcp_second;
  logic [15:0] tcp_folded;
  logic [15:0] tcp_checksum;

  always_ff @(posedge clk_core) begin
    if (capture) begin
      tcp_first <= word(first_data[223:208]);
      tcp_second <= word(first_data[239:224]);
    end else begin
      case (step)
        3'd0: begin
          tcp_first <= word(addresses[47:32]);
          tcp_second <= word(addresses[63:48]);
        end
        3'd1: begin
          tcp_first <= word(ports[15:0]);
          tcp_second <= word(ports[31:16]);
        end
        3'd2: begin
          tcp_first <= word(numbers[15:0]);
          tcp_second <= word(numbers[31:16]);
        end
        3'd3: begin
          tcp_first <= word(numbers[47:32]);
          tcp_second <= word(numbers[63:48]);
        end
        3'd4: begin
          tcp_first <= word(window);
          tcp_second <= '0;
        end
        default: begin
          tcp_first <= '0;
          tcp_second <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      tcp_sum <= 20'h0502A;
    end else if (tcp_adding) begin
      tcp_sum <= tcp_sum + {4'd0, tcp_first} + {4'd0, tcp_second};
    end else if (tcp_folding) begin
      tcp_sum <= {4'd0, tcp_sum[15:0]} + {16'd0, tcp_sum[19:16]};
    end
  end

  assign tcp_folded = tcp_sum[15:0] + {15'd0, tcp_sum[16]};
  assign tcp_checksum = ~tcp_folded;

  // Frame beats
  // Addresses, ports and MAC addresses are swapped. The ACK numbers and the
  // window were put in place when the header was stored.
  assign first_beat = {
    addresses[15:0],
    addresses[63:32],
    ip_checksum[7:0],
    ip_checksum[15:8],
    16'h0640,
    16'h0040,
    identification,
    16'h2800,
    service,
    8'h45,
    ethertype,
    macs[47:0],
    macs[95:48]
  };

  assign second_beat = {
    96'd0,
    tcp_checksum[7:0],
    tcp_checksum[15:8],
    window,
    16'h1050,
    numbers,
    ports[15:0],
    ports[31:16],
    addresses[31:16]
  };

endmodule
