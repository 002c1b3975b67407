// Write-pending bits per FP64 register pair and quad.
module leman_scoreboard (
    input            clk,
    input            reset,
    input            test_enable,

    // SET AT LAUNCH
    input            set_waiting,       // an operation waits at the head with this pair and quads
    input            set_valid,
    input      [5:0] set_pair,
    input      [1:0] set_quads,

    // CLEAR AT THE MERGE REGISTER
    input            clear_valid,
    input      [5:0] clear_pair,
    input            clear_quad,

    // LOOKUP PORTS
    input      [5:0] pair_a,
    input      [5:0] pair_b,
    input      [5:0] pair_c,
    input      [5:0] pair_d,
    input      [5:0] pair_fill,
    output     [1:0] pending_a,
    output     [1:0] pending_b,
    output     [1:0] pending_c,
    output     [1:0] pending_d,
    output     [1:0] pending_fill
);

    // Bit 64*quad + pair. Registers 2n and 2n+1 are always written together, so one bit covers both.
    wire [127:0] write_pending;

    wire [63:0]  set_pairs   = {64{set_valid}} & (64'd1 << set_pair);
    wire [63:0]  clear_pairs = {64{clear_valid}} & (64'd1 << clear_pair);
    wire [127:0] set_bits    = {{64{set_quads[1]}} & set_pairs, {64{set_quads[0]}} & set_pairs};
    wire [127:0] clear_bits  = {{64{clear_quad}} & clear_pairs, {64{~clear_quad}} & clear_pairs};

    // UPDATE
    // A launch never sets a bit that is being cleared, because the launch waited for that bit.
    // Each group of 16 pairs in a quad has its own gate. Its set term is the waiting operation
    // rather than the launch, which settles too late for the gate enable.
    genvar quad;
    genvar group;
    generate
        for (quad = 0; quad < 2; quad = quad + 1) begin : gen_quad
            for (group = 0; group < 4; group = group + 1) begin : gen_group
                localparam integer BASE = 64*quad + 16*group;

                wire        set_here   = set_waiting & set_quads[quad] & (set_pair[5:4] == group);
                wire        clear_here = clear_valid & (clear_quad == quad) & (clear_pair[5:4] == group);
                wire        gated_clk;
                reg  [15:0] bits;

                leman_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (reset | set_here | clear_here),
                    .test_enable (test_enable),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    if (reset)
                        bits <= 16'd0;
                    else
                        bits <= (bits & ~clear_bits[BASE +: 16]) | set_bits[BASE +: 16];
                end

                assign write_pending[BASE +: 16] = bits;
            end
        end
    endgenerate

    // LOOKUPS
    assign pending_a    = {write_pending[{1'b1, pair_a}],    write_pending[{1'b0, pair_a}]};
    assign pending_b    = {write_pending[{1'b1, pair_b}],    write_pending[{1'b0, pair_b}]};
    assign pending_c    = {write_pending[{1'b1, pair_c}],    write_pending[{1'b0, pair_c}]};
    assign pending_d    = {write_pending[{1'b1, pair_d}],    write_pending[{1'b0, pair_d}]};
    assign pending_fill = {write_pending[{1'b1, pair_fill}], write_pending[{1'b0, pair_fill}]};

endmodule
