// FFT sequencer: in-place radix-4 decimation in frequency over one buffer half, pass by pass.
// Each pass moves groups of operands through the operand file. Loads fill free entries, first-stage
// butterflies issue as soon as their operands are in and write back in place, and the last first-stage
// butterfly of a group books the second stage at fixed cycles, whose results go straight to the buffer.
// Because the booked reads are known in advance, the next group loads into entries before they are read.
module fep_fft_seq #(
    parameter int OPERAND_ENTRIES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_valid,
    input  logic        sym_half,
    input  logic [34:0] sym_desc,
    input  logic        chain_idle,
    output logic        sym_ready,
    output logic        fft_start,
    output logic [34:0] fft_desc,
    output logic        fft_half,
    output logic        fft_busy,
    output logic        fft_done,
    output logic        done_half,
    output logic [34:0] done_desc,

    output logic [1:0]  fft_men,
    output logic [1:0]  fft_wen,
    output logic [10:0] fft_addr_b0,
    output logic [10:0] fft_addr_b1,
    output logic [63:0] fft_wdata_b0,
    output logic [63:0] fft_wdata_b1,
    output logic [63:0] fft_bm_b0,
    output logic [63:0] fft_bm_b1,
    input  logic [63:0] fft_rdata_b0,
    input  logic [63:0] fft_rdata_b1,

    output logic        fft_lk_valid,
    output logic [12:0] fft_lk_angle,
    input  logic [15:0] tw_c,
    input  logic [15:0] tw_s,
    input  logic        tw_exact,
    input  logic [1:0]  tw_rot,

    input  logic        slope_valid,
    input  logic [15:0] slope_z_re,
    input  logic [15:0] slope_z_im,
    input  logic [15:0] slope_w_re,
    input  logic [15:0] slope_w_im,
    output logic        slope_out_valid,
    output logic [32:0] slope_full_re,
    output logic [32:0] slope_full_im
);

    localparam int ENTRIES = OPERAND_ENTRIES;
    localparam int EW = $clog2(ENTRIES);
    localparam int SETS = (ENTRIES >= 32) ? 2 : 1;
    localparam int TRIPLES = (ENTRIES >= 16) ? 4 : 3;

    // Group shapes
    localparam logic [2:0] SHAPE_R16 = 3'd0;
    localparam logic [2:0] SHAPE_R16C = 3'd1;
    localparam logic [2:0] SHAPE_R8 = 3'd2;
    localparam logic [2:0] SHAPE_R4 = 3'd3;
    localparam logic [2:0] SHAPE_R4C = 3'd4;
    localparam logic [2:0] SHAPE_R2 = 3'd5;

    // Entry states
    localparam logic [1:0] ENTRY_FREE = 2'd0;
    localparam logic [1:0] ENTRY_LOADING = 2'd1;
    localparam logic [1:0] ENTRY_LOADED = 2'd2;
    localparam logic [1:0] ENTRY_WAITING = 2'd3;

    // Sequencer states
    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_SETUP = 2'd1;
    localparam logic [1:0] STATE_RUN = 2'd2;
    localparam logic [1:0] STATE_DRAIN = 2'd3;

    // Twiddle set states
    localparam logic [1:0] SET_FREE = 2'd0;
    localparam logic [1:0] SET_FETCH = 2'd1;
    localparam logic [1:0] SET_VALID = 2'd2;
    localparam logic [1:0] SET_ISSUED = 2'd3;

    // Entry index of element r of a group. Alternate uses of a slot take the transposed map, so that the
    // next group's first butterfly lands in the entries that one second-stage butterfly frees.
    function automatic logic [EW-1:0] entry_of(input logic [2:0] slot, input logic transposed,
                                               input logic [3:0] element, input logic [2:0] group_bits);
        logic [3:0] local_index;
        logic [7:0] full_index;
        if (transposed) begin
            local_index = {element[1:0], element[3:2]};
        end else begin
            local_index = element;
        end
        full_index = ({5'd0, slot} << group_bits) | {4'd0, local_index};
        entry_of = full_index[EW-1:0];
    endfunction

    // Butterfly port of an operand: radix-2 pairs go to ports (0, 2) and (1, 3)
    function automatic logic [1:0] read_port(input int operand, input logic radix2);
        logic [1:0] index;
        index = 2'(operand);
        if (radix2) begin
            read_port = {index[0], index[1]};
        end else begin
            read_port = index;
        end
    endfunction

    // Buffer address of element r of a group
    function automatic logic [12:0] address_of(input logic [12:0] base, input logic [3:0] element,
                                               input logic [3:0] position);
        address_of = base | (13'(element) << position);
    endfunction

    // Sequencer and pass registers
    logic [1:0]  state_q;
    logic [34:0] desc_q;
    logic        half_q;
    logic        start_q;
    logic        done_q;
    logic        busy_q;
    logic        idle_q;
    logic [3:0]  span_q;
    logic [3:0]  drain_q;
    logic        last_pass;

    logic [2:0]  shape_q;
    logic [2:0]  group_bits_q;
    logic [3:0]  position_q;
    logic [12:0] low_mask_q;
    logic [12:0] skip_q;
    logic [3:0]  twiddle_shift_q;
    logic [10:0] last_group_q;
    logic [2:0]  last_step_q;
    logic [1:0]  last_first_q;
    logic [1:0]  stride_shift_q;
    logic        two_stage_q;
    logic        final_r4_q;
    logic        first_r4_q;
    logic        ring_q;
    logic [1:0]  ring_triples_q;
    logic        use_sets_q;
    logic [1:0]  slot_bits_q;
    logic        transpose_q;
    logic        two_lane_q;
    logic        look_ahead_q;

    logic [2:0]  shape_next;
    logic [2:0]  group_bits_next;
    logic [3:0]  position_next;
    logic        running;

    // Streams
    logic [10:0] load_group_q;
    logic [2:0]  load_step_q;
    logic [12:0] load_base_q;
    logic        load_done_q;
    logic [10:0] first_group_q;
    logic [1:0]  first_k_q;
    logic [12:0] first_base_q;
    logic        first_done_q;
    logic [10:0] lookup_group_q;
    logic [1:0]  lookup_k_q;
    logic [1:0]  lookup_m_q;
    logic        lookup_done_q;
    logic [10:0] set_group_q;
    logic [1:0]  set_index_q;
    logic        set_done_q;

    // Booked second stages
    logic [1:0]  record_active_q;
    logic [2:0]  record_slot_q [2];
    logic        record_transposed_q [2];
    logic [12:0] record_base_q [2];
    logic [3:0]  record_count_q [2];
    logic [1:0]  record_k_q [2];
    logic [15:0] booked_q;
    logic        r4_previous_q;

    // Entry states
    logic [1:0]  entry_state_q [ENTRIES];
    logic [1:0]  entry_state_next [ENTRIES];

    // Twiddle queue and second-stage sets
    logic [34:0] fifo_q [TRIPLES][3];
    logic [1:0]  fifo_write_q;
    logic [1:0]  fifo_item_q;
    logic [1:0]  fifo_read_q;
    logic [3:0]  fifo_avail_q;
    logic [3:0]  fifo_space_q;
    logic [1:0]  fifo_limit;
    logic [34:0] set_q [SETS][3];
    logic [1:0]  set_state_q [SETS];

    // Pipelines
    logic        tag_valid_q [1:6];
    logic        tag_r4_q [1:6];
    logic        tag_final_stage_q [1:6];
    logic [1:0]  tag_k_q [1:6];
    logic [2:0]  tag_slot_q [1:6];
    logic        tag_transposed_q [1:6];
    logic [12:0] tag_base_q [1:6];
    logic        tag_from_set_q [1:6];
    logic [1:0]  tag_pointer_q [1:6];
    logic [1:0]  load_valid_q [1:4];
    logic [1:0]  load_side_done_q;
    logic          load_two_lane_q [1:4][2];
    logic          load_lane_q [1:4][2];
    logic [EW-1:0] load_primary_q [1:4][2];
    logic [EW-1:0] load_secondary_q [1:4][2];
    logic        lookup_valid_q [1:5];
    logic        lookup_to_set_q [1:5];
    logic        lookup_set_slot_q [1:5];
    logic [1:0]  lookup_index_q [1:5];

    // Datapath
    logic [3:0][ENTRIES-1:0] read_select_q;
    logic               radix2_q;
    logic [3:0][31:0]   read_data;
    logic [3:0][EW-1:0] write_index;
    logic [3:0][31:0]   write_data;
    logic [3:0]         write_enable;
    logic [15:0]        z_re [4];
    logic [15:0]        z_im [4];
    logic [15:0]        pair_re [4];
    logic [15:0]        pair_im [4];
    logic               pair_shift;
    logic [34:0]        weight_q [2];
    logic               mul_valid [2];
    logic [15:0]        mul_z_re [2];
    logic [15:0]        mul_z_im [2];
    logic [15:0]        mul_w_re [2];
    logic [15:0]        mul_w_im [2];
    logic               mul_exact [2];
    logic [1:0]         mul_rot [2];
    logic               mul_out_valid [2];
    logic [32:0]        mul_full_re [2];
    logic [32:0]        mul_full_im [2];
    logic [15:0]        mul_out_re [2];
    logic [15:0]        mul_out_im [2];
    logic [1:0]         slope_pipe_q;

    // Pass selection from the span
    always_comb begin
        if (ENTRIES >= 16) begin
            if (span_q >= 4'd5) begin
                shape_next = SHAPE_R16;
            end else if (span_q == 4'd4) begin
                shape_next = SHAPE_R16C;
            end else if (span_q == 4'd3) begin
                shape_next = SHAPE_R8;
            end else begin
                shape_next = SHAPE_R2;
            end
        end else begin
            if (span_q >= 4'd4) begin
                shape_next = SHAPE_R4;
            end else if (span_q == 4'd3) begin
                shape_next = SHAPE_R8;
            end else begin
                shape_next = SHAPE_R4C;
            end
        end
        case (shape_next)
            SHAPE_R16: begin
                group_bits_next = 3'd4;
                position_next = span_q - 4'd4;
            end
            SHAPE_R16C: begin
                group_bits_next = 3'd4;
                position_next = 4'd0;
            end
            SHAPE_R8: begin
                group_bits_next = 3'd3;
                position_next = 4'd0;
            end
            SHAPE_R4: begin
                group_bits_next = 3'd2;
                position_next = span_q - 4'd2;
            end
            default: begin
                group_bits_next = 3'd2;
                position_next = 4'd0;
            end
        endcase
        last_pass = (shape_q != SHAPE_R16) && (shape_q != SHAPE_R4);
        running = (state_q == STATE_RUN);
    end

    // Booked second stage issue
    logic [1:0]  final_now;
    logic        final_go;
    logic        final_record;
    logic [1:0]  final_k;
    logic [2:0]  final_slot;
    logic        final_transposed;
    logic [12:0] final_base;
    logic [EW-1:0] final_entry [4];

    always_comb begin
        for (int record = 0; record < 2; record++) begin
            if (final_r4_q) begin
                final_now[record] = record_active_q[record] &&
                    (record_count_q[record] == (4'd5 + {1'b0, record_k_q[record], 1'b0}));
            end else begin
                final_now[record] = record_active_q[record] &&
                    (record_count_q[record] == (4'd5 + {2'b0, record_k_q[record]}));
            end
        end
        final_go = final_now[0] | final_now[1];
        final_record = final_now[1];
        final_k = record_k_q[final_record];
        final_slot = record_slot_q[final_record];
        final_transposed = record_transposed_q[final_record];
        final_base = record_base_q[final_record];
        for (int operand = 0; operand < 4; operand++) begin
            final_entry[operand] = entry_of(final_slot, final_transposed, {final_k, 2'(operand)}, group_bits_q);
        end
    end

    // Load stream
    logic [3:0]  load_element [2];
    logic [12:0] load_address [2];
    logic        load_bank [2];
    logic [2:0]  load_slot;
    logic        load_transposed;
    logic [EW-1:0] load_primary [2];
    logic [EW-1:0] load_secondary [2];
    logic [1:0]  load_side_ready;
    logic [1:0]  load_side_go;
    logic [1:0]  load_bank_go;
    logic        load_go;
    logic        load_step_end;
    logic [1:0]  store_bank_busy;
    logic        writeback_at_load;
    logic [ENTRIES-1:0] load_write_now;

    // Whether an entry may take a new operand, written four cycles after the decision. An entry that still
    // waits for its booked second-stage read may be claimed once that read falls no later than the write.
    function automatic logic loadable(input logic [1:0] current, input logic [3:0] element,
                                      input logic [2:0] slot, input logic allow_ahead,
                                      input logic [1:0] active, input logic [2:0] slot0, input logic [2:0] slot1,
                                      input logic [3:0] count0, input logic [3:0] count1,
                                      input logic [2:0] shape, input logic r4_final);
        logic [1:0] final_index;
        logic [3:0] threshold;
        logic       ahead;
        if (shape == SHAPE_R8) begin
            final_index = {1'b0, element[2]};
        end else begin
            final_index = element[1:0];
        end
        if (r4_final) begin
            threshold = 4'd2 + {1'b0, final_index, 1'b0};
        end else begin
            threshold = 4'd2 + {2'b0, final_index};
        end
        ahead = 1'b0;
        if (active[0] && (slot0 == slot) && (count0 >= threshold)) begin
            ahead = 1'b1;
        end
        if (active[1] && (slot1 == slot) && (count1 >= threshold)) begin
            ahead = 1'b1;
        end
        loadable = (current == ENTRY_FREE) || (allow_ahead && (current == ENTRY_WAITING) && ahead);
    endfunction

    always_comb begin
        case (shape_q)
            SHAPE_R16: begin
                load_element[0] = {load_step_q[0], 1'b0, load_step_q[2:1]};
            end
            SHAPE_R16C: begin
                load_element[0] = {load_step_q[0], 1'b0, load_step_q[1], 1'b0};
            end
            SHAPE_R8: begin
                load_element[0] = {1'b0, load_step_q[0], 2'b00};
            end
            SHAPE_R4: begin
                load_element[0] = {2'b00, load_step_q[0], 1'b0};
            end
            default: begin
                load_element[0] = 4'd0;
            end
        endcase
        case (shape_q)
            SHAPE_R16, SHAPE_R16C: begin
                load_element[1] = load_element[0] | 4'd4;
            end
            SHAPE_R4: begin
                load_element[1] = load_element[0] | 4'd1;
            end
            default: begin
                load_element[1] = load_element[0] | 4'd2;
            end
        endcase
        load_slot = 3'(load_group_q & ((11'd1 << slot_bits_q) - 11'd1));
        load_transposed = transpose_q & load_group_q[slot_bits_q];
        for (int side = 0; side < 2; side++) begin
            load_side_ready[side] = !load_side_done_q[side];
            load_address[side] = address_of(load_base_q, load_element[side], position_q);
            load_bank[side] = ^load_address[side][12:1];
            load_primary[side] = entry_of(load_slot, load_transposed, load_element[side], group_bits_q);
            load_secondary[side] = entry_of(load_slot, load_transposed, load_element[side] | 4'd1, group_bits_q);
            if (!loadable(entry_state_q[load_primary[side]], load_element[side], load_slot, look_ahead_q,
                          record_active_q, record_slot_q[0], record_slot_q[1], record_count_q[0],
                          record_count_q[1], shape_q, final_r4_q)) begin
                load_side_ready[side] = 1'b0;
            end
            if (two_lane_q && !loadable(entry_state_q[load_secondary[side]], load_element[side] | 4'd1, load_slot,
                                        look_ahead_q, record_active_q, record_slot_q[0], record_slot_q[1],
                                        record_count_q[0], record_count_q[1], shape_q, final_r4_q)) begin
                load_side_ready[side] = 1'b0;
            end
            if (store_bank_busy[load_bank[side]]) begin
                load_side_ready[side] = 1'b0;
            end
        end
        writeback_at_load = (tag_valid_q[1] && tag_r4_q[1] && !tag_final_stage_q[1]) ||
                            (tag_valid_q[2] && tag_r4_q[2] && !tag_final_stage_q[2]);

        // A word of both lanes next to a write-back leaves room for one bank only
        load_side_go = (running && !load_done_q) ? load_side_ready : 2'b00;
        if (two_lane_q && writeback_at_load && load_side_go[0]) begin
            load_side_go[1] = 1'b0;
        end
        load_go = |load_side_go;
        load_step_end = ((load_side_done_q | load_side_go) == 2'b11);
        load_bank_go = 2'b00;
        for (int side = 0; side < 2; side++) begin
            if (load_side_go[side]) begin
                load_bank_go[load_bank[side]] = 1'b1;
            end
        end
    end

    // Load writes landing this cycle
    always_comb begin
        load_write_now = '0;
        for (int bank = 0; bank < 2; bank++) begin
            if (load_valid_q[4][bank]) begin
                load_write_now[load_primary_q[4][bank]] = 1'b1;
                if (load_two_lane_q[4][bank]) begin
                    load_write_now[load_secondary_q[4][bank]] = 1'b1;
                end
            end
        end
    end

    // First-stage stream
    logic [2:0]  first_slot;
    logic        first_transposed;
    logic [3:0]  first_element [4];
    logic [EW-1:0] first_entry [4];
    logic        first_operands_ready;
    logic        first_trigger;
    logic        first_twiddles_ready;
    logic        first_rhythm_ok;
    logic        first_book_ok;
    logic        first_go;
    logic        free_record;
    logic        record_free;
    logic [15:0] book_window;
    logic [15:0] book_bits;
    logic        first_set;

    always_comb begin
        first_slot = 3'(first_group_q & ((11'd1 << slot_bits_q) - 11'd1));
        first_transposed = transpose_q & first_group_q[slot_bits_q];
        first_set = (SETS > 1) ? first_slot[0] : 1'b0;
        first_operands_ready = 1'b1;
        for (int operand = 0; operand < 4; operand++) begin
            first_element[operand] = {2'b00, first_k_q} + (4'(operand) << stride_shift_q);
            first_entry[operand] = entry_of(first_slot, first_transposed, first_element[operand], group_bits_q);
            if (!((entry_state_q[first_entry[operand]] == ENTRY_LOADED) ||
                  ((entry_state_q[first_entry[operand]] == ENTRY_LOADING) && load_write_now[first_entry[operand]]))) begin
                first_operands_ready = 1'b0;
            end
        end
        first_trigger = two_stage_q && (first_k_q == last_first_q);
        if (ring_q) begin
            first_twiddles_ready = (fifo_avail_q == ({2'b00, ring_triples_q} * 4'd3));
        end else begin
            first_twiddles_ready = (fifo_avail_q >= 4'd3);
        end
        first_rhythm_ok = !r4_previous_q && !(final_r4_q && booked_q[1]);
        record_free = !record_active_q[0] || !record_active_q[1];
        free_record = record_active_q[0];
        // Second stage at 5, 7, 9, 11 (radix 4) or 5, 6 (radix 2) cycles after the trigger, clear of
        // every other booking and of the multiplier cycles around it
        if (final_r4_q) begin
            book_window = 16'b0001_1111_1111_0000;
            book_bits = 16'b0000_1010_1010_0000;
        end else begin
            book_window = 16'b0000_0000_0110_0000;
            book_bits = 16'b0000_0000_0110_0000;
        end
        // The set is first read seven cycles after the trigger, so its lookups need only be issued
        first_book_ok = !first_trigger ||
                        (record_free && ((booked_q & book_window) == 16'd0) &&
                         (!use_sets_q || (set_state_q[first_set] == SET_VALID) ||
                          (set_state_q[first_set] == SET_ISSUED)));
        first_go = running && !first_done_q && !final_go && first_operands_ready && first_book_ok &&
                   (!first_r4_q || (first_twiddles_ready && first_rhythm_ok));
    end

    // Stores of final results
    logic        store_r2;
    logic        store_pair_a;
    logic        store_pair_b;
    logic        store_valid [4];
    logic [12:0] store_address [4];
    logic [31:0] store_value [4];
    logic [12:0] store_base;
    logic [1:0]  store_k;
    logic [10:0] store_word [2];
    logic [63:0] store_data [2];
    logic [1:0]  store_lanes [2];
    logic [1:0]  store_lanes_q [2];

    always_comb begin
        store_r2 = tag_valid_q[2] && !tag_r4_q[2] && tag_final_stage_q[2];
        store_pair_a = tag_valid_q[5] && tag_r4_q[5] && tag_final_stage_q[5];
        store_pair_b = tag_valid_q[6] && tag_r4_q[6] && tag_final_stage_q[6];
        if (store_r2) begin
            store_base = tag_base_q[2];
            store_k = tag_k_q[2];
        end else if (store_pair_a) begin
            store_base = tag_base_q[5];
            store_k = tag_k_q[5];
        end else begin
            store_base = tag_base_q[6];
            store_k = tag_k_q[6];
        end
        for (int output_index = 0; output_index < 4; output_index++) begin
            store_valid[output_index] = 1'b0;
            store_value[output_index] = {pair_im[output_index], pair_re[output_index]};
            store_address[output_index] = address_of(store_base, {store_k, 2'(output_index)}, position_q);
        end
        if (store_r2) begin
            for (int output_index = 0; output_index < 4; output_index++) begin
                store_valid[output_index] = 1'b1;
            end
        end else if (store_pair_a || store_pair_b) begin
            store_valid[0] = 1'b1;
            store_valid[1] = 1'b1;
            store_value[0] = {mul_out_im[0], mul_out_re[0]};
            store_value[1] = {mul_out_im[1], mul_out_re[1]};
            if (store_pair_b) begin
                store_address[0] = address_of(store_base, {store_k, 2'd2}, position_q);
                store_address[1] = address_of(store_base, {store_k, 2'd3}, position_q);
            end
        end
        for (int bank = 0; bank < 2; bank++) begin
            store_bank_busy[bank] = 1'b0;
            store_word[bank] = 11'd0;
            store_data[bank] = 64'd0;
            store_lanes[bank] = 2'b00;
            for (int output_index = 0; output_index < 4; output_index++) begin
                if (store_valid[output_index] && ((^store_address[output_index][12:1]) == 1'(bank))) begin
                    store_bank_busy[bank] = 1'b1;
                    store_word[bank] = store_address[output_index][12:2];
                    if (store_address[output_index][0]) begin
                        store_data[bank][63:32] = store_value[output_index];
                        store_lanes[bank][1] = 1'b1;
                    end else begin
                        store_data[bank][31:0] = store_value[output_index];
                        store_lanes[bank][0] = 1'b1;
                    end
                end
            end
        end
    end

    // Twiddle lookups
    logic [2:0]  set_slot;
    logic        set_go;
    logic        lookup_go;
    logic [12:0] lookup_j;
    logic [1:0]  lookup_m;
    logic [3:0]  lookup_shift;
    logic [14:0] lookup_product;
    logic [27:0] lookup_shifted;

    always_comb begin
        set_slot = 3'(set_group_q & ((11'd1 << slot_bits_q) - 11'd1));
        set_go = running && use_sets_q && !set_done_q &&
                   ((set_state_q[(SETS > 1) ? set_slot[0] : 1'b0] == SET_FREE) ||
                    ((set_state_q[(SETS > 1) ? set_slot[0] : 1'b0] == SET_FETCH) && (set_index_q != 2'd0)));
        lookup_go = !set_go && running && first_r4_q && !lookup_done_q && (ring_q || (fifo_space_q != 4'd0));
        if (set_go) begin
            lookup_j = {2'b00, set_group_q} & low_mask_q;
            lookup_m = set_index_q + 2'd1;
            lookup_shift = twiddle_shift_q + 4'd2;
        end else begin
            lookup_j = ({2'b00, lookup_group_q} & low_mask_q) | (13'(lookup_k_q) << position_q);
            lookup_m = lookup_m_q;
            lookup_shift = twiddle_shift_q;
        end
        lookup_product = (lookup_m[0] ? {2'b00, lookup_j} : 15'd0) + (lookup_m[1] ? {1'b0, lookup_j, 1'b0} : 15'd0);
        lookup_shifted = 28'(lookup_product) << lookup_shift;
    end

    // Sequencer
    logic start_go;
    logic desc_clk;

    assign start_go = (state_q == STATE_IDLE) && sym_valid && chain_idle && !done_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_IDLE;
            idle_q <= 1'b1;
            start_q <= 1'b0;
            done_q <= 1'b0;
            busy_q <= 1'b0;
            span_q <= 4'd0;
            drain_q <= 4'd0;
        end else begin
            start_q <= 1'b0;
            done_q <= 1'b0;

            // Busy covers the done cycle, so a gated clock still clears the pulse
            if (done_q) begin
                busy_q <= 1'b0;
            end
            case (state_q)
                STATE_IDLE: begin
                    if (start_go) begin
                        start_q <= 1'b1;
                        busy_q <= 1'b1;
                        idle_q <= 1'b0;
                        span_q <= 4'd11 + {2'b00, sym_desc[1:0]};
                        state_q <= STATE_SETUP;
                    end
                end
                STATE_SETUP: begin
                    state_q <= STATE_RUN;
                end
                STATE_RUN: begin
                    if (first_done_q && (record_active_q == 2'b00)) begin
                        drain_q <= 4'd9;
                        state_q <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (drain_q != 4'd0) begin
                        drain_q <= drain_q - 4'd1;
                    end else if (last_pass) begin
                        done_q <= 1'b1;
                        idle_q <= 1'b1;
                        state_q <= STATE_IDLE;
                    end else begin
                        if (shape_q == SHAPE_R16) begin
                            span_q <= span_q - 4'd4;
                        end else begin
                            span_q <= span_q - 4'd2;
                        end
                        state_q <= STATE_SETUP;
                    end
                end
            endcase
        end
    end

    // Descriptor of the symbol in work
    fep_clock_gate u_cg_desc (
        .clk       (clk),
        .enable    (start_go),
        .scan_en   (scan_en),
        .gclk      (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_q <= 35'd0;
            half_q <= 1'b0;
        end else if (start_go) begin
            desc_q <= sym_desc;
            half_q <= sym_half;
        end
    end

    assign sym_ready = start_q;
    assign fft_start = start_q;
    assign fft_desc = desc_q;
    assign fft_half = half_q;
    assign done_half = half_q;
    assign done_desc = desc_q;
    assign fft_done = done_q;
    assign fft_busy = busy_q;

    // Pass constants
    logic pass_clk;

    fep_clock_gate u_cg_pass (
        .clk       (clk),
        .enable    (state_q == STATE_SETUP),
        .scan_en   (scan_en),
        .gclk      (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        if (state_q == STATE_SETUP) begin
            shape_q <= shape_next;
            twiddle_shift_q <= 4'd13 - span_q;
            group_bits_q <= group_bits_next;
            position_q <= position_next;
            low_mask_q <= (13'd1 << position_next) - 13'd1;
            skip_q <= ((13'd1 << group_bits_next) - 13'd1) << position_next;
            last_group_q <= 11'(((14'd1 << (4'd11 + {2'b00, desc_q[1:0]})) >> group_bits_next) - 14'd1);
            case (shape_next)
                SHAPE_R16: begin
                    last_step_q <= 3'd7;
                    last_first_q <= 2'd3;
                    stride_shift_q <= 2'd2;
                end
                SHAPE_R16C: begin
                    last_step_q <= 3'd3;
                    last_first_q <= 2'd3;
                    stride_shift_q <= 2'd2;
                end
                SHAPE_R8: begin
                    last_step_q <= 3'd1;
                    last_first_q <= 2'd1;
                    stride_shift_q <= 2'd1;
                end
                SHAPE_R4: begin
                    last_step_q <= 3'd1;
                    last_first_q <= 2'd0;
                    stride_shift_q <= 2'd0;
                end
                default: begin
                    last_step_q <= 3'd0;
                    last_first_q <= 2'd0;
                    stride_shift_q <= 2'd0;
                end
            endcase
            two_stage_q <= (shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C) || (shape_next == SHAPE_R8);
            final_r4_q <= (shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C);
            first_r4_q <= (shape_next != SHAPE_R2);
            ring_q <= (shape_next == SHAPE_R8) || (shape_next == SHAPE_R4C);
            ring_triples_q <= (shape_next == SHAPE_R8) ? 2'd2 : 2'd1;
            use_sets_q <= (shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C);
            transpose_q <= (shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C);
            two_lane_q <= (shape_next != SHAPE_R16) && (shape_next != SHAPE_R4);
            look_ahead_q <= (shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C) || (shape_next == SHAPE_R8);
            if ((shape_next == SHAPE_R16) || (shape_next == SHAPE_R16C)) begin
                slot_bits_q <= 2'(EW - 4);
            end else if (shape_next == SHAPE_R8) begin
                slot_bits_q <= 2'(EW - 3);
            end else begin
                slot_bits_q <= 2'(EW - 2);
            end
        end
    end


    // Streams, bookings and entry states
    logic [ENTRIES-1:0] first_take;
    logic [ENTRIES-1:0] final_take;
    logic [ENTRIES-1:0] load_claim;
    logic               setup;
    logic [12:0]        load_base_next;
    logic [12:0]        first_base_next;

    always_comb begin
        setup = (state_q == STATE_SETUP);
        first_take = '0;
        final_take = '0;
        load_claim = '0;
        for (int operand = 0; operand < 4; operand++) begin
            if (first_go) begin
                first_take[first_entry[operand]] = 1'b1;
            end
            if (final_go) begin
                final_take[final_entry[operand]] = 1'b1;
            end
        end
        for (int side = 0; side < 2; side++) begin
            if (load_side_go[side]) begin
                load_claim[load_primary[side]] = 1'b1;
                if (two_lane_q) begin
                    load_claim[load_secondary[side]] = 1'b1;
                end
            end
        end
        if ((load_base_q & low_mask_q) == low_mask_q) begin
            load_base_next = load_base_q + 13'd1 + skip_q;
        end else begin
            load_base_next = load_base_q + 13'd1;
        end
        if ((first_base_q & low_mask_q) == low_mask_q) begin
            first_base_next = first_base_q + 13'd1 + skip_q;
        end else begin
            first_base_next = first_base_q + 13'd1;
        end
    end

    // A claim by a load wins over the old group's last read, which the booking places before the write
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_state_next[entry] = entry_state_q[entry];
            if (load_write_now[entry] && (entry_state_next[entry] == ENTRY_LOADING)) begin
                entry_state_next[entry] = ENTRY_LOADED;
            end
            if (first_take[entry]) begin
                entry_state_next[entry] = two_stage_q ? ENTRY_WAITING : ENTRY_FREE;
            end
            if (final_take[entry] && (entry_state_next[entry] == ENTRY_WAITING)) begin
                entry_state_next[entry] = ENTRY_FREE;
            end
            if (load_claim[entry]) begin
                entry_state_next[entry] = ENTRY_LOADING;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                entry_state_q[entry] <= ENTRY_FREE;
            end
        end else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (setup) begin
                    entry_state_q[entry] <= ENTRY_FREE;
                end else begin
                    entry_state_q[entry] <= entry_state_next[entry];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_group_q <= 11'd0;
            load_step_q <= 3'd0;
            load_base_q <= 13'd0;
            load_done_q <= 1'b1;
            load_side_done_q <= 2'b00;
            first_group_q <= 11'd0;
            first_k_q <= 2'd0;
            first_base_q <= 13'd0;
            first_done_q <= 1'b1;
            record_active_q <= 2'b00;
            booked_q <= 16'd0;
            r4_previous_q <= 1'b0;
        end else if (setup) begin
            load_group_q <= 11'd0;
            load_step_q <= 3'd0;
            load_base_q <= 13'd0;
            load_done_q <= 1'b0;
            load_side_done_q <= 2'b00;
            first_group_q <= 11'd0;
            first_k_q <= 2'd0;
            first_base_q <= 13'd0;
            first_done_q <= 1'b0;
            record_active_q <= 2'b00;
            booked_q <= 16'd0;
            r4_previous_q <= 1'b0;
        end else begin
            // Load stream
            if (load_step_end) begin
                load_side_done_q <= 2'b00;
            end else begin
                load_side_done_q <= load_side_done_q | load_side_go;
            end
            if (load_step_end) begin
                if (load_step_q == last_step_q) begin
                    load_step_q <= 3'd0;
                    load_group_q <= load_group_q + 11'd1;
                    load_base_q <= load_base_next;
                    if (load_group_q == last_group_q) begin
                        load_done_q <= 1'b1;
                    end
                end else begin
                    load_step_q <= load_step_q + 3'd1;
                end
            end

            // First-stage stream
            if (first_go) begin
                if (first_k_q == last_first_q) begin
                    first_k_q <= 2'd0;
                    first_group_q <= first_group_q + 11'd1;
                    first_base_q <= first_base_next;
                    if (first_group_q == last_group_q) begin
                        first_done_q <= 1'b1;
                    end
                end else begin
                    first_k_q <= first_k_q + 2'd1;
                end
            end
            r4_previous_q <= (first_go && first_r4_q) || (final_go && final_r4_q);

            // Bookings
            if (first_go && first_trigger) begin
                booked_q <= (booked_q | book_bits) >> 1;
            end else begin
                booked_q <= booked_q >> 1;
            end
            for (int record = 0; record < 2; record++) begin
                if (record_active_q[record]) begin
                    if (record_count_q[record] != 4'hf) begin
                        record_count_q[record] <= record_count_q[record] + 4'd1;
                    end
                    // Both stages of a group have the same number of butterflies
                    if (final_now[record]) begin
                        record_k_q[record] <= record_k_q[record] + 2'd1;
                        if (record_k_q[record] == last_first_q) begin
                            record_active_q[record] <= 1'b0;
                        end
                    end
                end
            end
            if (first_go && first_trigger) begin
                record_active_q[free_record] <= 1'b1;
                record_slot_q[free_record] <= first_slot;
                record_transposed_q[free_record] <= first_transposed;
                record_base_q[free_record] <= first_base_q;
                record_count_q[free_record] <= 4'd1;
                record_k_q[free_record] <= 2'd0;
            end
        end
    end

    // Twiddle queue, sets and lookup stream
    logic       fifo_pop;
    logic       fifo_release;
    logic       fifo_push;

    always_comb begin
        fifo_pop = first_go && first_r4_q;
        fifo_release = tag_valid_q[3] && tag_r4_q[3] && !tag_from_set_q[3] && !ring_q;
        fifo_push = lookup_valid_q[5] && !lookup_to_set_q[5];
        if (ring_q) begin
            fifo_limit = ring_triples_q;
        end else begin
            fifo_limit = 2'(TRIPLES);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_q <= 2'd0;
            fifo_item_q <= 2'd0;
            fifo_read_q <= 2'd0;
            fifo_avail_q <= 4'd0;
            fifo_space_q <= 4'(3 * TRIPLES);
            lookup_group_q <= 11'd0;
            lookup_k_q <= 2'd0;
            lookup_m_q <= 2'd1;
            lookup_done_q <= 1'b1;
            set_group_q <= 11'd0;
            set_index_q <= 2'd0;
            set_done_q <= 1'b1;
            for (int set = 0; set < SETS; set++) begin
                set_state_q[set] <= SET_FREE;
            end
        end else if (setup) begin
            fifo_write_q <= 2'd0;
            fifo_item_q <= 2'd0;
            fifo_read_q <= 2'd0;
            fifo_avail_q <= 4'd0;
            fifo_space_q <= 4'(3 * TRIPLES);
            lookup_group_q <= 11'd0;
            lookup_k_q <= 2'd0;
            lookup_m_q <= 2'd1;
            lookup_done_q <= 1'b0;
            set_group_q <= 11'd0;
            set_index_q <= 2'd0;
            set_done_q <= 1'b0;
            for (int set = 0; set < SETS; set++) begin
                set_state_q[set] <= SET_FREE;
            end
        end else begin
            // Queue counts
            if (fifo_push) begin
                if (fifo_item_q == 2'd2) begin
                    fifo_item_q <= 2'd0;
                    fifo_write_q <= (fifo_write_q == 2'(TRIPLES - 1)) ? 2'd0 : fifo_write_q + 2'd1;
                end else begin
                    fifo_item_q <= fifo_item_q + 2'd1;
                end
            end
            if (fifo_pop) begin
                fifo_read_q <= (fifo_read_q == (fifo_limit - 2'd1)) ? 2'd0 : fifo_read_q + 2'd1;
            end
            if (ring_q) begin
                fifo_avail_q <= fifo_avail_q + {3'd0, fifo_push};
            end else begin
                fifo_avail_q <= fifo_avail_q + {3'd0, fifo_push} - (fifo_pop ? 4'd3 : 4'd0);
                fifo_space_q <= fifo_space_q - {3'd0, lookup_go} + (fifo_release ? 4'd3 : 4'd0);
            end

            // First-stage lookups in issue order
            if (lookup_go) begin
                if (lookup_m_q == 2'd3) begin
                    lookup_m_q <= 2'd1;
                    if (lookup_k_q == last_first_q) begin
                        lookup_k_q <= 2'd0;
                        lookup_group_q <= lookup_group_q + 11'd1;
                        if (ring_q || (lookup_group_q == last_group_q)) begin
                            lookup_done_q <= 1'b1;
                        end
                    end else begin
                        lookup_k_q <= lookup_k_q + 2'd1;
                    end
                end else begin
                    lookup_m_q <= lookup_m_q + 2'd1;
                end
            end

            // Second-stage set lookups
            if (set_go) begin
                if (set_index_q == 2'd2) begin
                    set_index_q <= 2'd0;
                    set_group_q <= set_group_q + 11'd1;
                    if (set_group_q == last_group_q) begin
                        set_done_q <= 1'b1;
                    end
                end else begin
                    set_index_q <= set_index_q + 2'd1;
                end
            end
            for (int set = 0; set < SETS; set++) begin
                if (set_go && (set_index_q == 2'd0) && ((SETS == 1) || (set_slot[0] == 1'(set)))) begin
                    set_state_q[set] <= SET_FETCH;
                end
                if (set_go && (set_index_q == 2'd2) && ((SETS == 1) || (set_slot[0] == 1'(set)))) begin
                    set_state_q[set] <= SET_ISSUED;
                end
                if (lookup_valid_q[5] && lookup_to_set_q[5] && (lookup_index_q[5] == 2'd2) &&
                    ((SETS == 1) || (lookup_set_slot_q[5] == 1'(set)))) begin
                    set_state_q[set] <= SET_VALID;
                end
                if (final_go && (final_k == last_first_q) && use_sets_q &&
                    ((SETS == 1) || (final_slot[0] == 1'(set)))) begin
                    set_state_q[set] <= SET_FREE;
                end
            end
        end
    end

    // Queue items
    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_fifo
        for (genvar index = 0; index < 3; index++) begin : g_item
            logic        write;
            logic        item_clk;
            logic [34:0] value_q;

            assign write = fifo_push && (fifo_write_q == 2'(triple)) && (fifo_item_q == 2'(index));

            fep_clock_gate u_cg_item (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gclk      (item_clk)
            );

            always_ff @(posedge item_clk) begin
                if (write) begin
                    value_q <= {tw_rot, tw_exact, tw_s, tw_c};
                end
            end

            assign fifo_q[triple][index] = value_q;
        end
    end

    // Set items
    for (genvar set = 0; set < SETS; set++) begin : g_set
        for (genvar index = 0; index < 3; index++) begin : g_item
            logic        write;
            logic        item_clk;
            logic [34:0] value_q;

            assign write = lookup_valid_q[5] && lookup_to_set_q[5] && (lookup_index_q[5] == 2'(index)) &&
                           ((SETS == 1) || (lookup_set_slot_q[5] == 1'(set)));

            fep_clock_gate u_cg_item (
                .clk       (clk),
                .enable    (write),
                .scan_en   (scan_en),
                .gclk      (item_clk)
            );

            always_ff @(posedge item_clk) begin
                if (write) begin
                    value_q <= {tw_rot, tw_exact, tw_s, tw_c};
                end
            end

            assign set_q[set][index] = value_q;
        end
    end

    // Lookup requests and their tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_lk_valid <= 1'b0;
            for (int stage = 1; stage <= 5; stage++) begin
                lookup_valid_q[stage] <= 1'b0;
            end
        end else begin
            fft_lk_valid <= set_go || lookup_go;
            lookup_valid_q[1] <= set_go || lookup_go;
            for (int stage = 2; stage <= 5; stage++) begin
                lookup_valid_q[stage] <= lookup_valid_q[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        fft_lk_angle <= lookup_shifted[12:0];
        lookup_to_set_q[1] <= set_go;
        lookup_set_slot_q[1] <= set_slot[0];
        lookup_index_q[1] <= set_index_q;
        for (int stage = 2; stage <= 5; stage++) begin
            lookup_to_set_q[stage] <= lookup_to_set_q[stage - 1];
            lookup_set_slot_q[stage] <= lookup_set_slot_q[stage - 1];
            lookup_index_q[stage] <= lookup_index_q[stage - 1];
        end
    end

    // Butterfly issue and tags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 6; stage++) begin
                tag_valid_q[stage] <= 1'b0;
            end
        end else begin
            tag_valid_q[1] <= first_go || final_go;
            for (int stage = 2; stage <= 6; stage++) begin
                tag_valid_q[stage] <= tag_valid_q[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (final_go) begin
            tag_r4_q[1] <= final_r4_q;
            tag_final_stage_q[1] <= 1'b1;
            tag_k_q[1] <= final_k;
            tag_slot_q[1] <= final_slot;
            tag_transposed_q[1] <= final_transposed;
            tag_base_q[1] <= final_base;
            tag_from_set_q[1] <= 1'b1;
            for (int operand = 0; operand < 4; operand++) begin
                read_select_q[read_port(operand, !final_r4_q)] <= ENTRIES'(1) << final_entry[operand];
            end
            radix2_q <= !final_r4_q;
        end else begin
            tag_r4_q[1] <= first_r4_q;
            tag_final_stage_q[1] <= !two_stage_q;
            tag_k_q[1] <= first_k_q;
            tag_slot_q[1] <= first_slot;
            tag_transposed_q[1] <= first_transposed;
            tag_base_q[1] <= first_base_q;
            tag_from_set_q[1] <= 1'b0;
            for (int operand = 0; operand < 4; operand++) begin
                read_select_q[read_port(operand, !first_r4_q)] <= ENTRIES'(1) << first_entry[operand];
            end
            radix2_q <= !first_r4_q;
        end
        tag_pointer_q[1] <= fifo_read_q;
        for (int stage = 2; stage <= 6; stage++) begin
            tag_r4_q[stage] <= tag_r4_q[stage - 1];
            tag_final_stage_q[stage] <= tag_final_stage_q[stage - 1];
            tag_k_q[stage] <= tag_k_q[stage - 1];
            tag_slot_q[stage] <= tag_slot_q[stage - 1];
            tag_transposed_q[stage] <= tag_transposed_q[stage - 1];
            tag_base_q[stage] <= tag_base_q[stage - 1];
            tag_from_set_q[stage] <= tag_from_set_q[stage - 1];
            tag_pointer_q[stage] <= tag_pointer_q[stage - 1];
        end
    end

    // Operand file, butterfly and multipliers
    logic          writeback_a;
    logic          writeback_b;
    logic [1:0]    writeback_k;
    logic [2:0]    writeback_slot;
    logic          writeback_transposed;
    logic [3:0]    writeback_element [2];
    logic [EW-1:0] writeback_entry [2];
    logic [31:0]   load_word_data [2][2];
    logic          port_overflow;

    always_comb begin
        writeback_a = tag_valid_q[5] && tag_r4_q[5] && !tag_final_stage_q[5];
        writeback_b = tag_valid_q[6] && tag_r4_q[6] && !tag_final_stage_q[6];
        if (writeback_a) begin
            writeback_k = tag_k_q[5];
            writeback_slot = tag_slot_q[5];
            writeback_transposed = tag_transposed_q[5];
        end else begin
            writeback_k = tag_k_q[6];
            writeback_slot = tag_slot_q[6];
            writeback_transposed = tag_transposed_q[6];
        end
        for (int side = 0; side < 2; side++) begin
            writeback_element[side] = {2'b00, writeback_k} +
                                      (4'((writeback_b ? 2 : 0) + side) << stride_shift_q);
            writeback_entry[side] = entry_of(writeback_slot, writeback_transposed,
                                             writeback_element[side], group_bits_q);
        end
        load_word_data[0][0] = fft_rdata_b0[31:0];
        load_word_data[0][1] = fft_rdata_b0[63:32];
        load_word_data[1][0] = fft_rdata_b1[31:0];
        load_word_data[1][1] = fft_rdata_b1[63:32];

        // Ports 2 and 3 take each bank's first lane, ports 0 and 1 write-backs or second lanes
        for (int bank = 0; bank < 2; bank++) begin
            write_enable[2 + bank] = load_valid_q[4][bank];
            write_index[2 + bank] = load_primary_q[4][bank];
            if (load_two_lane_q[4][bank]) begin
                write_data[2 + bank] = load_word_data[bank][0];
            end else begin
                write_data[2 + bank] = load_word_data[bank][load_lane_q[4][bank]];
            end
            if (writeback_a || writeback_b) begin
                write_enable[bank] = 1'b1;
                write_index[bank] = writeback_entry[bank];
                write_data[bank] = {mul_out_im[bank], mul_out_re[bank]};
            end else begin
                write_enable[bank] = load_valid_q[4][bank] && load_two_lane_q[4][bank];
                write_index[bank] = load_secondary_q[4][bank];
                write_data[bank] = load_word_data[bank][1];
            end
        end

        port_overflow = (writeback_a || writeback_b) && (load_valid_q[4] == 2'b11) && load_two_lane_q[4][0];

        // Beside a write-back the one loaded word uses the other bank's first-lane port for its second lane
        if ((writeback_a || writeback_b) && (load_valid_q[4] != 2'b11)) begin
            for (int bank = 0; bank < 2; bank++) begin
                if (load_valid_q[4][bank] && load_two_lane_q[4][bank]) begin
                    write_enable[2 + (1 - bank)] = 1'b1;
                    write_index[2 + (1 - bank)] = load_secondary_q[4][bank];
                    write_data[2 + (1 - bank)] = load_word_data[bank][1];
                end
            end
        end
    end

    // Entries written in the next cycle. Load and write-back tags move up one stage every cycle, so load
    // stage 3 and tag stages 4 and 5 give the same writes as the decode above one cycle later. A pass
    // changes stride_shift_q and group_bits_q only in setup, when the drain has emptied the tags.
    logic               ahead_a;
    logic               ahead_b;
    logic [1:0]         ahead_k;
    logic [2:0]         ahead_slot;
    logic               ahead_transposed;
    logic [3:0]         ahead_element [2];
    logic [ENTRIES-1:0] write_ahead;
    logic [ENTRIES-1:0] entry_write_q;

    always_comb begin
        ahead_a = tag_valid_q[4] && tag_r4_q[4] && !tag_final_stage_q[4];
        ahead_b = tag_valid_q[5] && tag_r4_q[5] && !tag_final_stage_q[5];
        if (ahead_a) begin
            ahead_k = tag_k_q[4];
            ahead_slot = tag_slot_q[4];
            ahead_transposed = tag_transposed_q[4];
        end else begin
            ahead_k = tag_k_q[5];
            ahead_slot = tag_slot_q[5];
            ahead_transposed = tag_transposed_q[5];
        end
        write_ahead = '0;
        for (int bank = 0; bank < 2; bank++) begin
            if (load_valid_q[3][bank]) begin
                write_ahead[load_primary_q[3][bank]] = 1'b1;
                if (load_two_lane_q[3][bank]) begin
                    write_ahead[load_secondary_q[3][bank]] = 1'b1;
                end
            end
        end
        for (int side = 0; side < 2; side++) begin
            ahead_element[side] = {2'b00, ahead_k} + (4'((ahead_b ? 2 : 0) + side) << stride_shift_q);
            if (ahead_a || ahead_b) begin
                write_ahead[entry_of(ahead_slot, ahead_transposed, ahead_element[side], group_bits_q)] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write_q <= '0;
        end else begin
            entry_write_q <= write_ahead;
        end
    end

    fep_opfile #(
        .ENTRIES (ENTRIES)
    ) u_opfile (
        .clk      (clk),
        .scan_en   (scan_en),
        .wr_gate  (entry_write_q),
        .wr_en    (write_enable),
        .wr_index (write_index),
        .wr_data  (write_data),
        .rd_select (read_select_q),
        .rd_data  (read_data)
    );

    fep_butterfly u_butterfly (
        .clk    (clk),
        .radix2 (radix2_q),
        .shift  (pair_shift),
        .a0_re  (read_data[0][15:0]),
        .a0_im  (read_data[0][31:16]),
        .a1_re  (read_data[1][15:0]),
        .a1_im  (read_data[1][31:16]),
        .a2_re  (read_data[2][15:0]),
        .a2_im  (read_data[2][31:16]),
        .a3_re  (read_data[3][15:0]),
        .a3_im  (read_data[3][31:16]),
        .z0_re  (z_re[0]),
        .z0_im  (z_im[0]),
        .z1_re  (z_re[1]),
        .z1_im  (z_im[1]),
        .z2_re  (z_re[2]),
        .z2_im  (z_im[2]),
        .z3_re  (z_re[3]),
        .z3_im  (z_im[3]),
        .pair0_re (pair_re[0]),
        .pair0_im (pair_im[0]),
        .pair1_re (pair_re[1]),
        .pair1_im (pair_im[1]),
        .pair2_re (pair_re[2]),
        .pair2_im (pair_im[2]),
        .pair3_re (pair_re[3]),
        .pair3_im (pair_im[3])
    );

    // Second pair moves into the multiplier operand registers
    assign pair_shift = tag_valid_q[3] && tag_r4_q[3];

    // Twiddle operands, registered one cycle ahead of the multipliers
    logic     pair_b_next;
    logic [34:0] source_weight [3];
    logic        weight_from_set;
    logic        weight_slot;
    logic [1:0]  weight_pointer;

    always_comb begin
        pair_b_next = tag_valid_q[3] && tag_r4_q[3];
        if (pair_b_next) begin
            weight_from_set = tag_from_set_q[3];
            weight_slot = tag_slot_q[3][0];
            weight_pointer = tag_pointer_q[3];
        end else begin
            weight_from_set = tag_from_set_q[2];
            weight_slot = tag_slot_q[2][0];
            weight_pointer = tag_pointer_q[2];
        end
        for (int index = 0; index < 3; index++) begin
            if (weight_from_set) begin
                source_weight[index] = set_q[(SETS > 1) ? weight_slot : 1'b0][index];
            end else begin
                source_weight[index] = fifo_q[weight_pointer][index];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_b_next) begin
            weight_q[0] <= source_weight[1];
            weight_q[1] <= source_weight[2];
        end else begin
            weight_q[0] <= {2'd0, 1'b1, 16'd0, 16'd0};
            weight_q[1] <= source_weight[0];
        end
    end

    always_comb begin
        for (int unit = 0; unit < 2; unit++) begin
            mul_valid[unit] = (tag_valid_q[3] && tag_r4_q[3]) || (tag_valid_q[4] && tag_r4_q[4]);
            mul_z_re[unit] = z_re[unit];
            mul_z_im[unit] = z_im[unit];
            mul_w_re[unit] = weight_q[unit][15:0];
            mul_w_im[unit] = weight_q[unit][31:16];
            mul_exact[unit] = weight_q[unit][32];
            mul_rot[unit] = weight_q[unit][34:33];
        end

        // The output pass borrows the second multiplier while the engine is idle
        if (idle_q) begin
            mul_valid[1] = slope_valid;
            mul_z_re[1] = slope_z_re;
            mul_z_im[1] = slope_z_im;
            mul_w_re[1] = slope_w_re;
            mul_w_im[1] = slope_w_im;
            mul_exact[1] = 1'b0;
            mul_rot[1] = 2'd0;
        end
    end

    fep_cmul u_cmul0 (
        .clk       (clk),
        .in_valid  (mul_valid[0]),
        .z_re      (mul_z_re[0]),
        .z_im      (mul_z_im[0]),
        .w_re      (mul_w_re[0]),
        .w_im      (mul_w_im[0]),
        .exact     (mul_exact[0]),
        .rot       (mul_rot[0]),
        .out_valid (mul_out_valid[0]),
        .full_re   (mul_full_re[0]),
        .full_im   (mul_full_im[0]),
        .out_re    (mul_out_re[0]),
        .out_im    (mul_out_im[0])
    );

    fep_cmul u_cmul1 (
        .clk       (clk),
        .in_valid  (mul_valid[1]),
        .z_re      (mul_z_re[1]),
        .z_im      (mul_z_im[1]),
        .w_re      (mul_w_re[1]),
        .w_im      (mul_w_im[1]),
        .exact     (mul_exact[1]),
        .rot       (mul_rot[1]),
        .out_valid (mul_out_valid[1]),
        .full_re   (mul_full_re[1]),
        .full_im   (mul_full_im[1]),
        .out_re    (mul_out_re[1]),
        .out_im    (mul_out_im[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_pipe_q <= 2'b00;
        end else begin
            slope_pipe_q <= {slope_pipe_q[0], slope_valid && idle_q};
        end
    end

    assign slope_out_valid = slope_pipe_q[1];
    assign slope_full_re = mul_full_re[1];
    assign slope_full_im = mul_full_im[1];

    // Bank port: stores take precedence, loads fill the other cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_men <= 2'b00;
            fft_wen <= 2'b00;
            for (int stage = 1; stage <= 4; stage++) begin
                load_valid_q[stage] <= 2'b00;
            end
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                fft_men[bank] <= store_bank_busy[bank] || load_bank_go[bank];
                fft_wen[bank] <= store_bank_busy[bank];
            end
            load_valid_q[1] <= load_bank_go;
            for (int stage = 2; stage <= 4; stage++) begin
                load_valid_q[stage] <= load_valid_q[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int side = 0; side < 2; side++) begin
                if (load_bank[side] == 1'(bank)) begin
                    load_two_lane_q[1][bank] <= two_lane_q;
                    load_lane_q[1][bank] <= load_address[side][0];
                    load_primary_q[1][bank] <= load_primary[side];
                    load_secondary_q[1][bank] <= load_secondary[side];
                end
            end
            for (int stage = 2; stage <= 4; stage++) begin
                load_two_lane_q[stage][bank] <= load_two_lane_q[stage - 1][bank];
                load_lane_q[stage][bank] <= load_lane_q[stage - 1][bank];
                load_primary_q[stage][bank] <= load_primary_q[stage - 1][bank];
                load_secondary_q[stage][bank] <= load_secondary_q[stage - 1][bank];
            end
        end
        if (store_bank_busy[0]) begin
            fft_addr_b0 <= store_word[0];
        end else if (load_bank[0] == 1'b0) begin
            fft_addr_b0 <= load_address[0][12:2];
        end else begin
            fft_addr_b0 <= load_address[1][12:2];
        end
        if (store_bank_busy[1]) begin
            fft_addr_b1 <= store_word[1];
        end else if (load_bank[0] == 1'b1) begin
            fft_addr_b1 <= load_address[0][12:2];
        end else begin
            fft_addr_b1 <= load_address[1][12:2];
        end
        fft_wdata_b0 <= store_data[0];
        fft_wdata_b1 <= store_data[1];
        store_lanes_q[0] <= store_lanes[0];
        store_lanes_q[1] <= store_lanes[1];
    end

    assign fft_bm_b0 = {{32{store_lanes_q[0][1]}}, {32{store_lanes_q[0][0]}}};
    assign fft_bm_b1 = {{32{store_lanes_q[1][1]}}, {32{store_lanes_q[1][0]}}};

    // Schedule invariants
    assert property (@(posedge clk) disable iff (!rst_n) !(final_now[0] && final_now[1]));
    assert property (@(posedge clk) disable iff (!rst_n) !final_go || booked_q[0]);
    assert property (@(posedge clk) disable iff (!rst_n) !(running && load_go) || (load_bank[0] != load_bank[1]));
    assert property (@(posedge clk) disable iff (!rst_n) !port_overflow);
    assert property (@(posedge clk) disable iff (!rst_n) !(store_bank_busy[0] && load_bank_go[0]));
    assert property (@(posedge clk) disable iff (!rst_n) !(store_bank_busy[1] && load_bank_go[1]));
    assert property (@(posedge clk) disable iff (!rst_n) !(writeback_a && writeback_b));
    assert property (@(posedge clk) disable iff (!rst_n) !(store_r2 && (store_pair_a || store_pair_b)));
    assert property (@(posedge clk) disable iff (!rst_n) !(store_pair_a && store_pair_b));
    assert property (@(posedge clk) disable iff (!rst_n) !(setup && (ahead_a || ahead_b)));

endmodule
