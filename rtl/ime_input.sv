// ============================================================================
// ime_input.sv : input port, packet decode and configuration state
// ============================================================================

module ime_input
  import ime_pkg::*;
(
  input  logic           clk,
  input  logic           reset_in,
  input  logic           test_se,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [127:0]   in_data,

  input  logic           alloc_slot,
  input  logic [1:0]     slot_busy,
  input  logic [1:0]     slot_bank,
  input  logic [1:0]     slot_table,

  output logic           blk_alloc_valid,
  output logic [7:0]     blk_alloc_tag,
  output logic           blk_alloc_size,
  output logic [2:0]     blk_alloc_sbx,
  output logic [2:0]     blk_alloc_sby,
  output logic [15:0]    blk_alloc_lambda,
  output logic [65:0]    blk_alloc_mask,
  output logic           blk_alloc_table,
  output logic           blk_alloc_bank,

  output logic           above_read_valid,
  output logic           above_read_slot,
  output logic           above_read_size,
  output logic [11:0]    above_read_tile_x,

  output logic           blk_have_above,
  output logic           blk_have_left,
  output logic [5:0]     blk_above_count,
  output logic [5:0]     blk_left_count,
  output logic           blk_filter_type,
  output logic [7:0]     blk_top_left,

  output logic           blk_loaded_valid,
  output logic           blk_loaded_slot,
  output logic [255:0]   blk_loaded_left,

  output logic           source_write_valid,
  output logic           source_write_bank,
  output logic [7:0]     source_write_address,
  output logic [127:0]   source_write_data,

  output logic           above_write_valid,
  output logic [7:0]     above_write_address,
  output logic [127:0]   above_write_data,

  output logic           rate_write_valid,
  output logic           rate_write_table,
  output logic [7:0]     rate_write_address,
  output logic [31:0]    rate_write_data
);

  // ------------------------------------------------------------ unit reset
  logic           reset_q;
  logic [2:0]     reset_history_q;
  logic           reset_first;
  logic           reset_clear;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
    reset_history_q <= {reset_history_q[1:0], reset_q};
  end

  assign reset_first = reset_q & ~reset_history_q[0];

  // ------------------------------------------------------------ pin register
  // The word register loads whenever in_ready is high and holds while it is
  // low, so it keeps the last word taken until the queue has room for it.
  logic           ready_q;
  logic           ready_seen_q;
  logic           pin_valid_q;
  logic           pin_held_q;
  logic [127:0]   pin_word_q;
  logic           pin_clk;
  logic           pin_full;

  assign in_ready = ready_q & ~reset_q;

  always_ff @(posedge clk) begin
    pin_valid_q <= in_valid;
  end

  ime_clock_gate u_pin_gate (
    .clk     (clk),
    .enable  (in_ready),
    .test_se (test_se),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_word_q <= in_data;
  end

  assign pin_full = ready_seen_q ? pin_valid_q : pin_held_q;

  // ------------------------------------------------------------ skid queue
  // Two entries behind the pin register absorb the words that arrive while
  // in_ready falls. The decoder reads only the queue head, never the pin
  // register, so a word taken at the first edge of a reset is decoded at
  // the third at the earliest, where its write is masked.
  logic [1:0]      queue_count_q;
  logic [127:0]    head;
  logic [127:0]    second_q;
  logic [1:0]      queue_count_next;
  logic [1:0]      queue_kept;
  logic            queue_move;
  logic            queue_pop;
  logic            head_load;
  logic            second_load;
  logic            head_clk;
  logic            second_clk;
  logic            head_valid;
  logic            pin_held_next;
  logic            pin_bound;
  logic            second_full_q;

  assign head_valid = queue_count_q != 2'd0;
  assign queue_kept = queue_count_q - {1'b0, queue_pop};
  assign queue_move = pin_full & (queue_kept != 2'd2);
  assign queue_count_next = queue_kept + {1'b0, queue_move};
  assign pin_held_next = pin_full & ~queue_move;

  // Room is kept for the word in the pin register and one more in flight,
  // since in_valid reaches no logic before its own register.
  assign pin_bound = in_ready | pin_held_next;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, queue_count_next} + {2'b00, pin_bound}) <= 3'd2;
      ready_seen_q <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_clear) begin
      pin_held_q <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      pin_held_q <= pin_held_next;
      queue_count_q <= queue_count_next;
    end
  end

  // copy of queue_count_q == 2 that drives only the 128 head selects
  always_ff @(posedge clk) begin
    second_full_q <= queue_count_next == 2'd2;
  end

  // head moves up from the second entry, or loads from the pin register
  assign head_load = (queue_pop & (queue_count_q == 2'd2)) | (queue_move & (queue_kept == 2'd0));
  assign second_load = queue_move & (queue_kept == 2'd1);

  ime_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_se (test_se),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_full_q) begin
      head <= second_q;
    end else begin
      head <= pin_word_q;
    end
  end

  ime_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .test_se (test_se),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= pin_word_q;
  end

  // ------------------------------------------------------------ held words
  // The words taken at the three edges before reset_q rises are the newest
  // in the queue and the pin register, and are discarded. Older words there
  // are decoded in the first cycles of the reset without waiting for a slot,
  // since the reset frees both slots before their writes reach a macro. The
  // queue and packet state are cleared at the edge that decodes the last of
  // them, within three cycles of reset_q.
  logic [1:0]     taken_history_q;
  logic [1:0]     held_count;
  logic [1:0]     recent_count;
  logic [1:0]     flush_left;
  logic [1:0]     flush_q;
  logic           flush_more;
  logic           head_fresh_q;
  logic           fresh_decoded_q;

  always_ff @(posedge clk) begin
    taken_history_q <= {taken_history_q[0], pin_valid_q & ready_seen_q};
  end

  // The word taken at the last edge is the unheld word in the pin register,
  // so it is left out of both counts.
  assign held_count = queue_count_q + {1'b0, pin_held_q};
  assign recent_count = {1'b0, taken_history_q[0]} + {1'b0, taken_history_q[1]};

  always_comb begin
    flush_left = flush_q;
    if (reset_first) begin
      if (held_count > recent_count) begin
        flush_left = held_count - recent_count;
      end else begin
        flush_left = 2'd0;
      end
    end
  end

  assign flush_more = flush_left != 2'd0;

  // Held words start at the head, so the head is valid while one is left,
  // and the state clears with the last. The fourth cycle bound only
  // resolves an unknown count at power-up.
  assign reset_clear = reset_q & ((&reset_history_q) | (flush_left < 2'd2));

  always_ff @(posedge clk) begin
    if (reset_q & ~reset_clear) begin
      flush_q <= flush_left - {1'b0, queue_pop};
    end else begin
      flush_q <= 2'd0;
    end
  end

  // A word that moves from the pin register straight to the head was taken
  // at the edge before, because a held word always meets a full queue.
  // Decoded at the next edge, as reset_q rises, it is the word taken at the
  // first edge of the reset.
  always_ff @(posedge clk) begin
    head_fresh_q <= queue_move & (queue_kept == 2'd0);
    fresh_decoded_q <= queue_pop & head_fresh_q;
  end

  // ------------------------------------------------------------ packet state
  logic           in_payload;
  logic [7:0]     remaining_q;
  logic [3:0]     kind_q;
  logic           select_q;
  logic [7:0]     address_q;
  logic           block_first_q;
  logic           block_slot_q;
  logic           alloc_valid_q;

  assign in_payload = remaining_q != 8'd0;

  // ------------------------------------------------------------ header decode
  logic [3:0]     opcode;
  logic [7:0]     length;
  logic           select_bit;
  logic [1:0]     bank_in_use;
  logic [1:0]     table_in_use;
  logic           stall;
  logic           take;
  logic           header;
  logic           payload;
  logic           header_source;
  logic           header_above;
  logic           header_block;
  logic           header_config;
  logic           header_rate;
  logic           payload_write;

  assign opcode = head[127:124];
  assign length = head[123:116];
  assign select_bit = head[107];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_in_use[b] = (slot_busy[0] & (slot_bank[0] == b[0])) | (slot_busy[1] & (slot_bank[1] == b[0]));
      table_in_use[b] = (slot_busy[0] & (slot_table[0] == b[0])) | (slot_busy[1] & (slot_table[1] == b[0]));
    end
  end

  // The sequencer shows an allocation one cycle after blk_alloc_valid, so no
  // header is taken in that cycle, which a BLOCK payload word normally fills.
  always_comb begin
    stall = 1'b0;
    if (~in_payload) begin
      if (alloc_valid_q) begin
        stall = 1'b1;
      end else if (opcode == OP_BLOCK) begin
        stall = slot_busy[alloc_slot];
      end else if (opcode == OP_SOURCE) begin
        stall = bank_in_use[select_bit];
      end else if (opcode == OP_RATE) begin
        stall = table_in_use[select_bit];
      end
    end
  end

  assign take = head_valid & (reset_q ? flush_more : ~stall);
  assign queue_pop = take;
  assign header = take & ~in_payload;
  assign payload = take & in_payload;
  assign header_source = header & (opcode == OP_SOURCE);
  assign header_above = header & (opcode == OP_ABOVE);
  assign header_block = header & (opcode == OP_BLOCK);
  assign header_config = header & (opcode == OP_CONFIG);
  assign header_rate = header & (opcode == OP_RATE);
  assign payload_write = payload & (kind_q != 4'd0);

  always_ff @(posedge clk) begin
    if (reset_clear) begin
      remaining_q <= 8'd0;
      kind_q <= 4'd0;
      block_first_q <= 1'b0;
    end else if (header) begin
      remaining_q <= length;
      if (header_source | header_above | header_block | header_rate) begin
        kind_q <= opcode;
      end else begin
        kind_q <= 4'd0;
      end
      block_first_q <= header_block;
    end else if (payload) begin
      remaining_q <= remaining_q - 8'd1;
      if (kind_q == OP_BLOCK) begin
        block_first_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_source | header_above | header_rate) begin
      select_q <= select_bit;
      address_q <= head[115:108];
    end else if (payload) begin
      address_q <= address_q + 8'd1;
    end
  end

  // ------------------------------------------------------------ configuration
  logic           config_enable;
  logic           config_clk;
  logic [15:0]    config_lambda_q;
  logic           config_table_q;
  logic           config_bank_q;
  logic [65:0]    config_mask_q;

  assign config_enable = header_config | reset_q;

  ime_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .test_se (test_se),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset_q) begin
      config_lambda_q <= 16'd0;
      config_table_q <= 1'b0;
      config_bank_q <= 1'b0;
      config_mask_q <= {NUM_CAND{1'b1}};
    end else begin
      config_lambda_q <= head[115:100];
      config_table_q <= head[99];
      config_bank_q <= head[98];
      config_mask_q <= head[65:0];
    end
  end

  // A CONFIG header cannot be taken in the cycle of blk_alloc_valid, so the
  // state shown then is the state in force at the BLOCK header.
  assign blk_alloc_lambda = config_lambda_q;
  assign blk_alloc_mask = config_mask_q;
  assign blk_alloc_table = config_table_q;
  assign blk_alloc_bank = config_bank_q;

  // ------------------------------------------------------------ block header
  logic           block_clk;

  ime_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (header_block),
    .test_se (test_se),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_slot_q <= alloc_slot;
    blk_alloc_tag <= head[115:108];
    blk_alloc_size <= head[107];
    above_read_tile_x <= head[106:95];
    blk_alloc_sbx <= head[94:92];
    blk_alloc_sby <= head[91:89];
    blk_have_above <= head[88];
    blk_have_left <= head[87];
    blk_above_count <= head[86:81];
    blk_left_count <= head[80:75];
    blk_filter_type <= head[74] | head[73];
    blk_top_left <= head[72:65];
  end

  assign above_read_slot = block_slot_q;
  assign above_read_size = blk_alloc_size;
  assign blk_loaded_slot = block_slot_q;

  // ------------------------------------------------------------ payload words
  logic           word_clk;
  logic           left_clk;
  logic           left_load;
  logic [127:0]   word_q;
  logic [127:0]   left_q;
  logic [7:0]     write_address_q;

  ime_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (payload_write),
    .test_se (test_se),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= head;
    write_address_q <= address_q;
  end

  assign left_load = payload & block_first_q;

  ime_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (left_load),
    .test_se (test_se),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_q <= head;
  end

  // For an 8x8 block the upper half repeats word 0 and is not read.
  assign blk_loaded_left = {word_q, left_q};

  assign source_write_bank = select_q;
  assign source_write_address = write_address_q;
  assign source_write_data = word_q;
  assign above_write_address = write_address_q;
  assign above_write_data = word_q;
  assign rate_write_table = select_q;
  assign rate_write_address = write_address_q;
  assign rate_write_data = word_q[31:0];

  // ------------------------------------------------------------ strobes
  logic           above_read_q;
  logic           loaded_valid_q;
  logic           source_valid_q;
  logic           above_valid_q;
  logic           rate_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      alloc_valid_q <= 1'b0;
      above_read_q <= 1'b0;
      loaded_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= header_block;
      above_read_q <= header_block;
      loaded_valid_q <= (header_block & (length == 8'd0)) | (payload & (kind_q == OP_BLOCK) & (remaining_q == 8'd1));
    end
  end

  // Write strobes have no reset, so the last held word, decoded at the edge
  // that clears the state, still writes.
  always_ff @(posedge clk) begin
    source_valid_q <= payload & (kind_q == OP_SOURCE);
    above_valid_q <= payload & (kind_q == OP_ABOVE);
    rate_valid_q <= payload & (kind_q == OP_RATE);
  end

  // Block strobes are masked by reset_q, so a BLOCK decoded in a reset is
  // cleared like any block in flight. Writes are masked only for the word
  // taken at the reset's first edge, and the macros are never written from
  // it.
  logic           write_masked;

  assign write_masked = reset_q & fresh_decoded_q;
  assign blk_alloc_valid = alloc_valid_q & ~reset_q;
  assign above_read_valid = above_read_q & ~reset_q;
  assign blk_loaded_valid = loaded_valid_q & ~reset_q;
  assign source_write_valid = source_valid_q & ~write_masked;
  assign above_write_valid = above_valid_q & ~write_masked;
  assign rate_write_valid = rate_valid_q & ~write_masked;

endmodule
