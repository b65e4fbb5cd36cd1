// ============================================================================
// adu_parser.sv: ADU stream parser and descriptor builder
// ============================================================================
module adu_parser
  import dpi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         core_ready,
  input  logic [3:0]   queue_count,

  output logic         descriptor_valid,
  output descriptor_t  descriptor
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_first;
  logic         expect_first;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [15:0]  beat_user;
  logic         beat_last;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        expect_first <= s_axis_tlast;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= s_axis_tdata;
    beat_keep  <= s_axis_tkeep;
    beat_user  <= s_axis_tuser;
    beat_last  <= s_axis_tlast;
    beat_first <= expect_first;
  end

  // ==========================================================================
  // Stage 1: header capture, framing, per-beat value reduction
  // ==========================================================================
  logic [7:0]  beat_byte [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_byte
    assign beat_byte[lane] = beat_data[8*lane +: 8];
  end

  // Header register
  logic        header_clk;
  logic [15:0] header_user;
  logic [15:0] header_transaction;
  logic [15:0] header_protocol;
  logic [15:0] header_length;
  logic [7:0]  header_unit;
  logic [7:0]  header_function;
  logic [15:0] header_start;
  logic [15:0] header_quantity;
  logic [7:0]  header_count;
  logic [15:0] beat_quantity;

  assign beat_quantity = {beat_byte[10], beat_byte[11]};

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (beat_valid & beat_first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_user        <= beat_user;
    header_transaction <= {beat_byte[0], beat_byte[1]};
    header_protocol    <= {beat_byte[2], beat_byte[3]};
    header_length      <= {beat_byte[4], beat_byte[5]};
    header_unit        <= beat_byte[6];
    header_function    <= beat_byte[7];
    header_start       <= {beat_byte[8], beat_byte[9]};
    header_quantity    <= beat_quantity;
    header_count       <= beat_byte[12];
  end

  // Beat index and framing
  logic [4:0]  next_index;
  logic [4:0]  beat_index;
  logic        keep_contiguous;
  logic [4:0]  keep_bytes;
  logic        keep_error;

  assign beat_index      = beat_first ? 5'd0 : next_index;
  assign keep_contiguous = beat_keep[0] & ((beat_keep & (beat_keep + 16'd1)) == 16'd0);
  assign keep_error      = beat_last ? !keep_contiguous : (beat_keep != 16'hFFFF);

  always_comb begin
    keep_bytes = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (beat_keep[lane]) begin
        keep_bytes = 5'(lane + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 5'd0;
    end else if (beat_valid) begin
      next_index <= (beat_index == 5'd31) ? 5'd31 : beat_index + 5'd1;
    end
  end

  // Remaining registers and coils ahead of the next beat. Keeping them as
  // running counts takes the quantity subtract out of the value path.
  logic signed [17:0] register_room;
  logic signed [17:0] coil_room;
  logic [7:0]         carry_byte;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carry_byte <= beat_byte[15];
      if (beat_first) begin
        register_room <= $signed({2'b00, beat_quantity}) - 18'sd1;
        coil_room     <= $signed({2'b00, beat_quantity}) - 18'sd24;
      end else begin
        register_room <= register_room - 18'sd8;
        coil_room     <= coil_room - 18'sd128;
      end
    end
  end

  // Registers written by function 16, big-endian, from byte 13
  logic [15:0] register_value [8];
  logic [7:0]  register_valid;

  assign register_value[0] = {carry_byte, beat_byte[0]};

  for (genvar slot = 1; slot < 8; slot++) begin : g_register
    assign register_value[slot] = {beat_byte[2*slot-1], beat_byte[2*slot]};
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (beat_first) begin
        register_valid[slot] = (slot == 7) && (beat_quantity != 16'd0);
      end else begin
        register_valid[slot] = register_room > 18'(slot);
      end
    end
  end

  logic [15:0] register_masked [8];
  logic [15:0] register_pair   [4];
  logic [15:0] register_half   [2];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      register_masked[slot] = register_valid[slot] ? register_value[slot] : 16'd0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      register_pair[pair] = (register_masked[2*pair] > register_masked[2*pair+1]) ?
                            register_masked[2*pair] : register_masked[2*pair+1];
    end
    for (int half = 0; half < 2; half++) begin
      register_half[half] = (register_pair[2*half] > register_pair[2*half+1]) ?
                            register_pair[2*half] : register_pair[2*half+1];
    end
  end

  // Coils written by function 15, bit k of byte 13 + k/8
  logic [127:0] coil_mask;
  logic         coil_any;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (beat_first) begin
        coil_mask[bit_index] = (bit_index >= 104) && (beat_quantity > 16'(bit_index - 104));
      end else begin
        coil_mask[bit_index] = coil_room > 18'(bit_index);
      end
    end
  end

  assign coil_any = |(beat_data & coil_mask);

  // Stage 1 register
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [4:0]  stage_index;
  logic [4:0]  stage_bytes;
  logic        stage_frame_error;
  logic        stage_coil;
  logic [15:0] stage_register [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_first       <= beat_first;
      stage_last        <= beat_last;
      stage_index       <= beat_index;
      stage_bytes       <= keep_bytes;
      stage_frame_error <= keep_error | (!beat_first & stage_frame_error);
      stage_coil        <= coil_any;
      stage_register[0] <= register_half[0];
      stage_register[1] <= register_half[1];
    end
  end

  // ==========================================================================
  // Stage 2: running value, checks and descriptor
  // ==========================================================================
  logic        running_coil;
  logic [15:0] running_register;
  logic        total_coil;
  logic [15:0] beat_register;
  logic [15:0] total_register;

  assign beat_register  = (stage_register[0] > stage_register[1]) ? stage_register[0] : stage_register[1];
  assign total_register = (!stage_first && running_register > beat_register) ? running_register : beat_register;
  assign total_coil     = stage_coil | (!stage_first & running_coil);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      running_coil     <= total_coil;
      running_register <= total_register;
    end
  end

  // Length and header checks
  logic [8:0]  total_bytes;
  logic        header_ok;
  logic        supported;
  logic        function_ok;
  logic [16:0] last_address;
  logic        range_ok;
  logic [16:0] coil_bytes;
  logic [16:0] register_bytes;
  logic        quantity_ok;
  logic        count_ok;
  logic        short_form;
  logic [1:0]  class_code;

  assign total_bytes = {stage_index, 4'd0} + {4'd0, stage_bytes};

  assign header_ok = !stage_frame_error
                   && stage_index <= 5'd16
                   && total_bytes >= 9'd8
                   && total_bytes <= 9'd260
                   && header_protocol == 16'd0
                   && header_length == 16'(total_bytes - 9'd6);

  assign last_address   = {1'b0, header_start} + {1'b0, header_quantity} - 17'd1;
  assign range_ok       = !last_address[16];
  assign coil_bytes     = ({1'b0, header_quantity} + 17'd7) >> 3;
  assign register_bytes = {header_quantity, 1'b0};
  assign short_form     = total_bytes == 9'd12;
  assign count_ok       = total_bytes == 9'd13 + {1'b0, header_count};

  always_comb begin
    supported   = 1'b1;
    quantity_ok = 1'b0;
    class_code  = 2'd0;
    case (header_function)
      8'd1, 8'd2: begin
        quantity_ok = short_form && header_quantity != 16'd0 && header_quantity <= 16'd2000 && range_ok;
        class_code  = 2'd0;
      end
      8'd3, 8'd4: begin
        quantity_ok = short_form && header_quantity != 16'd0 && header_quantity <= 16'd125 && range_ok;
        class_code  = 2'd1;
      end
      8'd5: begin
        quantity_ok = short_form && (header_quantity == 16'h0000 || header_quantity == 16'hFF00);
        class_code  = 2'd2;
      end
      8'd6: begin
        quantity_ok = short_form;
        class_code  = 2'd3;
      end
      8'd15: begin
        quantity_ok = header_quantity != 16'd0 && header_quantity <= 16'd1968 && range_ok
                   && coil_bytes == {9'd0, header_count} && count_ok;
        class_code  = 2'd2;
      end
      8'd16: begin
        quantity_ok = header_quantity != 16'd0 && header_quantity <= 16'd123 && range_ok
                   && register_bytes == {9'd0, header_count} && count_ok;
        class_code  = 2'd3;
      end
      default: begin
        supported = 1'b0;
      end
    endcase
  end

  assign function_ok = quantity_ok;

  // Written value and single-address forms
  logic [15:0] written_value;
  logic [15:0] walk_last;

  always_comb begin
    case (header_function)
      8'd5:    written_value = {15'd0, header_quantity == 16'hFF00};
      8'd6:    written_value = header_quantity;
      8'd15:   written_value = {15'd0, total_coil};
      8'd16:   written_value = total_register;
      default: written_value = 16'd0;
    endcase
  end

  assign walk_last = (class_code[1] && header_function < 8'd7) ? header_start : last_address[15:0];

  // Descriptor
  assign descriptor_valid = stage_valid & stage_last;

  always_comb begin
    descriptor.session       = header_user[8:0];
    descriptor.device        = header_user[14:9];
    descriptor.direction     = header_user[15];
    descriptor.transaction   = header_transaction;
    descriptor.unit          = header_unit;
    descriptor.function_code = header_function;
    descriptor.start         = header_start;
    descriptor.last          = walk_last;
    descriptor.class_code    = class_code;
    descriptor.value         = written_value;
    if (!header_ok) begin
      descriptor.status = STATUS_MALFORMED;
    end else if (header_user[15]) begin
      descriptor.status = STATUS_RESPONSE;
    end else if (!supported) begin
      descriptor.status = STATUS_UNSUPPORTED;
    end else if (!function_ok) begin
      descriptor.status = STATUS_MALFORMED;
    end else begin
      descriptor.status = STATUS_WALK;
    end
  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================
  // Ready is computed one edge ahead from registered counts only, so it must
  // leave room for a last beat accepted at this edge and one at the next.
  logic [4:0] reserved;

  assign reserved = {1'b0, queue_count}
                  + {4'd0, beat_valid & beat_last}
                  + {4'd0, stage_valid & stage_last}
                  + 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_ready && reserved <= 5'd8;
    end
  end

endmodule
