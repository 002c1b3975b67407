// Leman-FPU: FP64 fused multiply-add unit with an eight-bank register file.
module leman_fpu #(
    parameter LANES = 1
) (
    // CLOCKS AND RESETS
    input          clk_core,
    input          rst_core_n,
    input          clk_apb,
    input          rst_apb_n,

    // DISPATCH
    input          disp_valid,
    output         disp_ready,
    input  [63:0]  disp_op,

    // COMPLETION
    output         cmpl_valid,
    output [7:0]   cmpl_tag,
    output [3:0]   cmpl_flags,

    // FILL
    input          fill_valid,
    output         fill_ready,
    input  [255:0] fill_data,
    input  [6:0]   fill_reg,
    input          fill_quad,

    // READ-OUT
    output         rdout_valid,
    input          rdout_ready,
    output [255:0] rdout_data,
    output [7:0]   rdout_tag,
    output [6:0]   rdout_reg,
    output         rdout_quad,
    output         rdout_last,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // SCAN
    input          scan_en,
    input          scan_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // CORE DOMAIN WIRES
    wire          core_reset;
    wire          apb_reset;
    wire          dispatch_enable;
    wire          fill_enable;
    wire          rdout_enable;
    reg           core_busy;

    wire [2:0]    queue_count;
    wire          queue_push;
    wire [67:0]   queue_push_entry;
    wire          queue_pop;
    wire          head_valid;
    wire [67:0]   head_entry;

    wire [5:0]    lookup_a;
    wire [5:0]    lookup_b;
    wire [5:0]    lookup_c;
    wire [5:0]    lookup_d;
    wire [5:0]    lookup_fill;
    wire [1:0]    pending_a;
    wire [1:0]    pending_b;
    wire [1:0]    pending_c;
    wire [1:0]    pending_d;
    wire [1:0]    pending_fill;
    wire          set_waiting;
    wire          set_valid;
    wire [5:0]    set_pair;
    wire [1:0]    set_quads;
    wire          clear_valid;
    wire [5:0]    clear_pair;
    wire          clear_quad;

    wire          reading_valid;
    wire [5:0]    reading_a;
    wire [5:0]    reading_b;
    wire [5:0]    reading_c;
    wire          reading_use_b;
    wire          reading_use_c;
    wire [1:0]    reading_quads;

    wire          fill_beat_valid;
    wire [6:0]    fill_beat_reg;
    wire          fill_beat_quad;
    wire          fill_buffer_valid;
    wire [6:0]    fill_buffer_reg;
    wire          fill_buffer_quad;
    wire [7:0]    fill_write;
    wire [511:0]  fill_word;
    wire [55:0]   fill_row;
    wire [7:0]    write_busy_next;

    wire          rdout_launch;
    wire [6:0]    rdout_launch_reg;
    wire [7:0]    rdout_launch_tag;
    wire          rdout_launch_simd16;
    wire          rdout_active;
    wire [7:0]    rdout_need;
    wire          rdout_urgent;
    wire [7:0]    rdout_grant;
    wire [1:0]    rdout_pending_quads;
    wire [6:0]    rdout_pending_reg;
    wire          rdout_event_valid;
    wire [7:0]    rdout_event_tag;

    wire          request_valid;
    wire [5:0]    request_slots;
    wire [7:0]    request_bank_a;
    wire [7:0]    request_bank_b;
    wire [7:0]    request_bank_c;
    wire [6:0]    request_row_a;
    wire [6:0]    request_row_b;
    wire [6:0]    request_row_c;
    wire          request_set;
    wire [1:0]    request_active;
    wire          request_hold;

    wire [7:0]    bank_read_enable;
    wire [55:0]   bank_read_row;
    wire [511:0]  bank_read_data;
    wire [7:0]    bank_write_enable;
    wire [55:0]   bank_write_row;
    wire [511:0]  bank_write_data;
    wire [511:0]  bank_write_mask;

    wire [47:0]   stage_slot_bank;
    wire          stage_set;
    wire [1:0]    stage_active;
    wire [31:0]   stage_rdout_bank;
    wire [3:0]    stage_rdout_quad;
    wire [383:0]  slot_data;
    wire [255:0]  rdout_lane_data;

    wire          lane_slot;
    wire [LANES-1:0] lane_active;
    wire [3:0]    lane_opcode;
    wire [1:0]    lane_rounding;
    wire          lane_set;
    wire          lane_k;
    wire [2:0]    operand_set;
    wire [2:0]    operand_k;
    wire [64*LANES-1:0] lane_a;
    wire [64*LANES-1:0] lane_b;
    wire [64*LANES-1:0] lane_c;
    wire [64*LANES-1:0] lane_result;
    wire [4*LANES-1:0]  lane_flags;

    wire          slot_valid;
    wire [2:0]    slot_pair;
    wire [5:0]    slot_dst;
    wire [7:0]    slot_tag;
    wire          slot_last;
    wire          slot_clear;

    wire          arith_event_valid;
    wire [7:0]    arith_event_tag;
    wire [3:0]    arith_event_flags;
    wire          completion_room;

    wire          sequencer_busy;
    wire          writeback_busy;
    wire          fill_busy;
    wire          rdout_busy;
    wire          completion_busy;

    assign scan_out = 8'd0;

    // RESETS
    leman_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    leman_reset_sync u_apb_reset_sync (
        .clk       (clk_apb),
        .rst_pin_n (rst_apb_n),
        .scan_mode (scan_mode),
        .reset     (apb_reset)
    );

    // APB
    leman_apb_block u_apb (
        .clk_apb           (clk_apb),
        .apb_reset         (apb_reset),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .clk_core          (clk_core),
        .core_reset        (core_reset),
        .core_disp_enable  (dispatch_enable),
        .core_fill_enable  (fill_enable),
        .core_rdout_enable (rdout_enable),
        .core_busy         (core_busy),
        .core_cmpl_valid   (cmpl_valid),
        .core_cmpl_flags   (cmpl_flags),
        .test_enable       (scan_en)
    );

    // DISPATCH
    leman_port_dispatch u_port_dispatch (
        .clk             (clk_core),
        .reset           (core_reset),
        .test_enable     (scan_en),
        .dispatch_enable (dispatch_enable),
        .disp_valid      (disp_valid),
        .disp_ready      (disp_ready),
        .disp_op         (disp_op),
        .queue_count     (queue_count),
        .push            (queue_push),
        .push_entry      (queue_push_entry)
    );

    leman_dispatch_queue u_dispatch_queue (
        .clk         (clk_core),
        .reset       (core_reset),
        .test_enable (scan_en),
        .push        (queue_push),
        .push_entry  (queue_push_entry),
        .pop         (queue_pop),
        .head_valid  (head_valid),
        .head_entry  (head_entry),
        .count       (queue_count)
    );

    // LAUNCH AND SEQUENCING
    leman_scoreboard u_scoreboard (
        .clk          (clk_core),
        .reset        (core_reset),
        .test_enable  (scan_en),
        .set_waiting  (set_waiting),
        .set_valid    (set_valid),
        .set_pair     (set_pair),
        .set_quads    (set_quads),
        .clear_valid  (clear_valid),
        .clear_pair   (clear_pair),
        .clear_quad   (clear_quad),
        .pair_a       (lookup_a),
        .pair_b       (lookup_b),
        .pair_c       (lookup_c),
        .pair_d       (lookup_d),
        .pair_fill    (lookup_fill),
        .pending_a    (pending_a),
        .pending_b    (pending_b),
        .pending_c    (pending_c),
        .pending_d    (pending_d),
        .pending_fill (pending_fill)
    );

    leman_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk_core),
        .reset               (core_reset),
        .test_enable         (scan_en),
        .head_valid          (head_valid),
        .head_entry          (head_entry),
        .launch              (queue_pop),
        .lookup_a            (lookup_a),
        .lookup_b            (lookup_b),
        .lookup_c            (lookup_c),
        .lookup_d            (lookup_d),
        .pending_a           (pending_a),
        .pending_b           (pending_b),
        .pending_c           (pending_c),
        .pending_d           (pending_d),
        .set_waiting         (set_waiting),
        .set_valid           (set_valid),
        .set_pair            (set_pair),
        .set_quads           (set_quads),
        .fill_beat_valid     (fill_beat_valid),
        .fill_beat_reg       (fill_beat_reg),
        .fill_beat_quad      (fill_beat_quad),
        .fill_buffer_valid   (fill_buffer_valid),
        .fill_buffer_reg     (fill_buffer_reg),
        .fill_buffer_quad    (fill_buffer_quad),
        .reading_valid       (reading_valid),
        .reading_a           (reading_a),
        .reading_b           (reading_b),
        .reading_c           (reading_c),
        .reading_use_b       (reading_use_b),
        .reading_use_c       (reading_use_c),
        .reading_quads       (reading_quads),
        .rdout_busy          (rdout_active),
        .rdout_pending_quads (rdout_pending_quads),
        .rdout_pending_pair  (rdout_pending_reg[6:1]),
        .rdout_launch        (rdout_launch),
        .rdout_reg           (rdout_launch_reg),
        .rdout_tag           (rdout_launch_tag),
        .rdout_simd16        (rdout_launch_simd16),
        .request_valid       (request_valid),
        .request_slots       (request_slots),
        .request_bank_a      (request_bank_a),
        .request_bank_b      (request_bank_b),
        .request_bank_c      (request_bank_c),
        .request_row_a       (request_row_a),
        .request_row_b       (request_row_b),
        .request_row_c       (request_row_c),
        .request_set         (request_set),
        .request_active      (request_active),
        .hold                (request_hold),
        .lane_slot           (lane_slot),
        .lane_active         (lane_active),
        .lane_opcode         (lane_opcode),
        .lane_rounding       (lane_rounding),
        .lane_set            (lane_set),
        .lane_k              (lane_k),
        .operand_set         (operand_set),
        .operand_k           (operand_k),
        .slot_valid          (slot_valid),
        .slot_pair           (slot_pair),
        .slot_dst            (slot_dst),
        .slot_tag            (slot_tag),
        .slot_last           (slot_last),
        .slot_clear          (slot_clear),
        .busy                (sequencer_busy)
    );

    // BANK READS
    leman_bank_arbiter u_bank_arbiter (
        .clk              (clk_core),
        .reset            (core_reset),
        .request_valid    (request_valid),
        .request_slots    (request_slots),
        .request_bank_a   (request_bank_a),
        .request_bank_b   (request_bank_b),
        .request_bank_c   (request_bank_c),
        .request_row_a    (request_row_a),
        .request_row_b    (request_row_b),
        .request_row_c    (request_row_c),
        .request_set      (request_set),
        .request_active   (request_active),
        .hold             (request_hold),
        .rdout_need       (rdout_need),
        .rdout_reg        (rdout_pending_reg),
        .rdout_urgent     (rdout_urgent),
        .rdout_grant      (rdout_grant),
        .bank_read_enable (bank_read_enable),
        .bank_read_row    (bank_read_row),
        .stage_slot_bank  (stage_slot_bank),
        .stage_set        (stage_set),
        .stage_active     (stage_active),
        .stage_rdout_bank (stage_rdout_bank),
        .stage_rdout_quad (stage_rdout_quad)
    );

    leman_crossbar u_crossbar (
        .clk              (clk_core),
        .reset            (core_reset),
        .stage_slot_bank  (stage_slot_bank),
        .stage_active     (stage_active),
        .stage_rdout_bank (stage_rdout_bank),
        .bank_read_data   (bank_read_data),
        .slot_data        (slot_data),
        .rdout_data       (rdout_lane_data)
    );

    leman_collector #(
        .LANES (LANES)
    ) u_collector (
        .clk             (clk_core),
        .reset           (core_reset),
        .test_enable     (scan_en),
        .stage_slot_bank (stage_slot_bank),
        .stage_set       (stage_set),
        .stage_active    (stage_active),
        .slot_data       (slot_data),
        .operand_set     (operand_set),
        .operand_k       (operand_k),
        .lane_a          (lane_a),
        .lane_b          (lane_b),
        .lane_c          (lane_c)
    );

    // FMA LANES
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            wire        out_slot;
            wire        out_active;
            wire        out_side;

            leman_fma_lane #(
                .SIDE_W (1)
            ) u_lane (
                .clk         (clk_core),
                .rst         (core_reset),
                .test_enable (scan_en),
                .in_slot     (lane_slot),
                .in_active   (lane_active[lane]),
                .in_side     (1'b0),
                .in_opcode   (lane_opcode),
                .in_rm       (lane_rounding),
                .in_a        (lane_a[64*lane +: 64]),
                .in_b        (lane_b[64*lane +: 64]),
                .in_c        (lane_c[64*lane +: 64]),
                .out_slot    (out_slot),
                .out_active  (out_active),
                .out_side    (out_side),
                .out_result  (lane_result[64*lane +: 64]),
                .out_flags   (lane_flags[4*lane +: 4])
            );
        end
    endgenerate

    // WRITEBACK
    leman_writeback #(
        .LANES (LANES)
    ) u_writeback (
        .clk               (clk_core),
        .reset             (core_reset),
        .test_enable       (scan_en),
        .slot_valid        (slot_valid),
        .slot_pair         (slot_pair),
        .slot_k            (lane_k),
        .slot_active       (lane_active),
        .slot_dst          (slot_dst),
        .slot_tag          (slot_tag),
        .slot_last         (slot_last),
        .slot_clear        (slot_clear),
        .lane_result       (lane_result),
        .lane_flags        (lane_flags),
        .fill_write        (fill_write),
        .fill_word         (fill_word),
        .fill_row          (fill_row),
        .write_busy_next   (write_busy_next),
        .bank_write_enable (bank_write_enable),
        .bank_write_row    (bank_write_row),
        .bank_write_data   (bank_write_data),
        .bank_write_mask   (bank_write_mask),
        .clear_valid       (clear_valid),
        .clear_pair        (clear_pair),
        .clear_quad        (clear_quad),
        .event_valid       (arith_event_valid),
        .event_tag         (arith_event_tag),
        .event_flags       (arith_event_flags),
        .busy              (writeback_busy)
    );

    // FILL
    leman_fill_buffer u_fill_buffer (
        .clk                 (clk_core),
        .reset               (core_reset),
        .test_enable         (scan_en),
        .fill_enable         (fill_enable),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_data           (fill_data),
        .fill_reg            (fill_reg),
        .fill_quad           (fill_quad),
        .lookup_pair         (lookup_fill),
        .pending             (pending_fill),
        .rdout_pending_quads (rdout_pending_quads),
        .rdout_pending_reg   (rdout_pending_reg),
        .reading_valid       (reading_valid),
        .reading_a           (reading_a),
        .reading_b           (reading_b),
        .reading_c           (reading_c),
        .reading_use_b       (reading_use_b),
        .reading_use_c       (reading_use_c),
        .reading_quads       (reading_quads),
        .write_busy_next     (write_busy_next),
        .fill_write          (fill_write),
        .fill_word           (fill_word),
        .fill_row            (fill_row),
        .beat_valid          (fill_beat_valid),
        .beat_reg            (fill_beat_reg),
        .beat_quad           (fill_beat_quad),
        .buffer_valid        (fill_buffer_valid),
        .buffer_reg          (fill_buffer_reg),
        .buffer_quad         (fill_buffer_quad),
        .busy                (fill_busy)
    );

    // READ-OUT
    leman_rdout_buffer u_rdout_buffer (
        .clk              (clk_core),
        .reset            (core_reset),
        .test_enable      (scan_en),
        .rdout_enable     (rdout_enable),
        .launch           (rdout_launch),
        .launch_reg       (rdout_launch_reg),
        .launch_tag       (rdout_launch_tag),
        .launch_simd16    (rdout_launch_simd16),
        .active           (rdout_active),
        .need             (rdout_need),
        .urgent           (rdout_urgent),
        .grant            (rdout_grant),
        .stage_rdout_bank (stage_rdout_bank),
        .stage_rdout_quad (stage_rdout_quad),
        .lane_data        (rdout_lane_data),
        .pending_quads    (rdout_pending_quads),
        .pending_reg      (rdout_pending_reg),
        .completion_room  (completion_room),
        .event_valid      (rdout_event_valid),
        .event_tag        (rdout_event_tag),
        .rdout_valid      (rdout_valid),
        .rdout_ready      (rdout_ready),
        .rdout_data       (rdout_data),
        .rdout_tag        (rdout_tag),
        .rdout_reg        (rdout_reg),
        .rdout_quad       (rdout_quad),
        .rdout_last       (rdout_last),
        .busy             (rdout_busy)
    );

    // COMPLETION
    leman_completion u_completion (
        .clk         (clk_core),
        .reset       (core_reset),
        .test_enable (scan_en),
        .arith_valid (arith_event_valid),
        .arith_tag   (arith_event_tag),
        .arith_flags (arith_event_flags),
        .rdout_valid (rdout_event_valid),
        .rdout_tag   (rdout_event_tag),
        .cmpl_valid  (cmpl_valid),
        .cmpl_tag    (cmpl_tag),
        .cmpl_flags  (cmpl_flags),
        .room        (completion_room),
        .busy        (completion_busy)
    );

    // STATUS
    always @(posedge clk_core) begin
        if (core_reset)
            core_busy <= 1'b0;
        else
            core_busy <= (queue_count != 3'd0) | queue_push | sequencer_busy | writeback_busy |
                         fill_busy | rdout_busy | completion_busy;
    end

    // REGISTER FILE BANKS
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            leman_rf_bank u_bank (
                .clk          (clk_core),
                .read_enable  (bank_read_enable[bank]),
                .read_row     (bank_read_row[7*bank +: 7]),
                .read_data    (bank_read_data[64*bank +: 64]),
                .write_enable (bank_write_enable[bank]),
                .write_row    (bank_write_row[7*bank +: 7]),
                .write_data   (bank_write_data[64*bank +: 64]),
                .write_mask   (bank_write_mask[64*bank +: 64])
            );
        end
    endgenerate

endmodule
