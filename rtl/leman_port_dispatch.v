// Dispatch port with its input register, registered ready and operation predecode.
module leman_port_dispatch (
    input             clk,
    input             reset,
    input             test_enable,
    input             dispatch_enable,
    input             disp_valid,
    output reg        disp_ready,
    input      [63:0] disp_op,
    input      [2:0]  queue_count,
    output reg        push,
    output     [67:0] push_entry
);

    reg  [3:0]  opcode;
    reg         simd16;
    reg  [1:0]  rounding;
    reg  [15:0] mask;
    reg  [6:0]  source_a;
    reg  [5:0]  pair_b;
    reg  [5:0]  pair_c;
    reg  [5:0]  pair_d;
    reg  [7:0]  tag;
    wire [5:0]  pair_a;

    wire [15:0] active;
    wire        arith_opcode;
    wire        is_arith;
    wire        is_rdout;
    wire        use_b;
    wire        use_c;
    wire [1:0]  quads;

    wire        b_same_a;
    wire        c_same_a;
    wire        c_same_b;
    wire        b_conflict;
    wire        c_conflict_a;
    wire        c_conflict_b;
    wire [1:0]  round_b;
    wire [1:0]  round_c;
    wire [1:0]  used_round_b;
    wire [1:0]  used_round_c;
    wire [1:0]  last_round;

    wire [2:0]  occupancy;

    // INPUT REGISTER
    // Bit 0 of b, c and d and the reserved bits 63:59 are not kept.
    wire        op_clk;

    leman_clock_gate u_op_gate (
        .clk         (clk),
        .enable      (disp_valid & disp_ready),
        .test_enable (test_enable),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        opcode   <= disp_op[3:0];
        simd16   <= disp_op[4];
        rounding <= disp_op[6:5];
        mask     <= disp_op[22:7];
        source_a <= disp_op[29:23];
        pair_b   <= disp_op[36:31];
        pair_c   <= disp_op[43:38];
        pair_d   <= disp_op[50:45];
        tag      <= disp_op[58:51];
    end

    always @(posedge clk) begin
        if (reset)
            push <= 1'b0;
        else
            push <= disp_valid & disp_ready;
    end

    // READY
    // Room is kept for the beat in the input register and for one more that may arrive while ready falls.
    assign occupancy = queue_count + {2'b00, push} + {2'b00, disp_ready};

    always @(posedge clk) begin
        if (reset)
            disp_ready <= 1'b0;
        else
            disp_ready <= dispatch_enable & (occupancy <= 3'd3);
    end

    // CLASS AND OPERANDS
    assign pair_a       = source_a[6:1];
    assign active       = mask & {{8{simd16}}, 8'hff};
    assign arith_opcode = (opcode[3] == 1'b0) & (opcode != 4'd7);
    assign is_arith     = arith_opcode & (active != 16'd0);
    assign is_rdout     = (opcode == 4'd8);
    assign use_b        = is_arith & (opcode <= 4'd4);
    assign use_c        = is_arith & (opcode != 4'd4);

    assign quads = is_arith ? {|active[15:8], |active[7:0]} :
                   is_rdout ? {simd16, 1'b1} :
                              2'b00;

    // READ ROUNDS
    // Bank offsets repeat for every pair, so sources that share a pair index modulo 4 collide in every pair.
    assign b_same_a     = (pair_b == pair_a);
    assign c_same_a     = (pair_c == pair_a);
    assign c_same_b     = use_b & (pair_c == pair_b);
    assign b_conflict   = use_b & ~b_same_a & (pair_b[1:0] == pair_a[1:0]);
    assign c_conflict_a = ~c_same_a & ~c_same_b & (pair_c[1:0] == pair_a[1:0]);
    assign c_conflict_b = ~c_same_a & ~c_same_b & use_b & ~b_same_a & (pair_c[1:0] == pair_b[1:0]);

    assign round_b = b_conflict ? 2'd1 : 2'd0;

    assign round_c = c_same_a                     ? 2'd0 :
                     c_same_b                     ? round_b :
                     c_conflict_a & c_conflict_b  ? 2'd2 :
                     c_conflict_a | c_conflict_b  ? 2'd1 :
                                                    2'd0;

    assign used_round_b = use_b ? round_b : 2'd0;
    assign used_round_c = use_c ? round_c : 2'd0;
    assign last_round   = (used_round_b > used_round_c) ? used_round_b : used_round_c;

    // QUEUE ENTRY
    assign push_entry = {
        tag,            // 67:60
        pair_d,         // 59:54
        pair_c,         // 53:48
        pair_b,         // 47:42
        source_a,       // 41:35
        quads,          // 34:33
        active,         // 32:17
        simd16,         // 16
        rounding,       // 15:14
        opcode,         // 13:10
        used_round_c,   // 9:8
        used_round_b,   // 7:6
        last_round,     // 5:4
        use_c,          // 3
        use_b,          // 2
        is_rdout,       // 1
        is_arith        // 0
    };

endmodule
