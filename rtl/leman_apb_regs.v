// APB3 completer and the APB-clock registers of Leman-FPU.
module leman_apb_regs #(
    parameter [2:0] CTRL_RESET = 3'b111
) (
    input         clk_apb,
    input         apb_reset,
    input         test_enable,

    // APB
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    // CONTROL AND STATUS
    output [2:0]  ctrl,
    input         status_core_reset,  // synchronized
    input         status_core_busy,   // synchronized

    // CORE REGISTER HANDSHAKE
    output        core_start,
    output [3:0]  core_clear,
    output        core_abort,
    input         core_idle,
    input         core_done,
    input  [31:0] core_instr_count,   // valid with core_done
    input  [3:0]  core_flags          // valid with core_done
);

    localparam [23:0] ID_VALUE   = 24'h4C4D01;  // ID bits 31 to 8
    localparam [3:0]  WAIT_LIMIT = 4'd9;

    wire        ctrl_clk;
    wire        scratch_clk;
    wire        read_clk;

    reg  [2:0]  ctrl_bits;
    reg  [31:0] scratch;
    reg         waiting;
    reg  [3:0]  wait_count;
    reg         ready;
    reg         error;
    reg  [31:0] read_data;

    // ADDRESS DECODE
    // An access is taken in its setup phase, or in its access phase when the setup phase fell in
    // the reset, so that a transfer offered just after the reset still completes.
    wire setup           = apb_psel & ~waiting & ~ready;
    wire hit_id          = (apb_paddr == 12'h000);
    wire hit_ctrl        = (apb_paddr == 12'h004);
    wire hit_status      = (apb_paddr == 12'h008);
    wire hit_scratch     = (apb_paddr == 12'h00C);
    wire hit_instr_count = (apb_paddr == 12'h010);
    wire hit_flags       = (apb_paddr == 12'h014);
    wire hit_local       = hit_id | hit_ctrl | hit_status | hit_scratch;
    wire hit_core        = hit_instr_count | hit_flags;

    // CTRL AND SCRATCH
    wire ctrl_write    = setup & apb_pwrite & hit_ctrl;
    wire scratch_write = setup & apb_pwrite & hit_scratch;

    leman_clock_gate u_gate_ctrl (
        .clk         (clk_apb),
        .enable      (ctrl_write | apb_reset),
        .test_enable (test_enable),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (apb_reset)
            ctrl_bits <= CTRL_RESET;
        else
            ctrl_bits <= apb_pwdata[2:0];
    end

    leman_clock_gate u_gate_scratch (
        .clk         (clk_apb),
        .enable      (scratch_write | apb_reset),
        .test_enable (test_enable),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (apb_reset)
            scratch <= 32'd0;
        else
            scratch <= apb_pwdata;
    end

    assign ctrl = ctrl_bits;

    // INSTR_COUNT AND FLAGS
    wire core_setup  = setup & hit_core;
    wire core_active = core_setup | waiting;

    // Time out so that an access still ends within twelve APB cycles when the core side does not
    // answer. That happens after a core reset too short for u_sync_status to catch, because the
    // destination then waits for the request to drop. A limit of 9 puts pready in the eleventh
    // access cycle.
    wire timeout = waiting & (wait_count == WAIT_LIMIT);

    wire core_error    = core_active & (status_core_reset | (timeout & ~core_done));
    wire core_complete = waiting & core_done & ~status_core_reset;

    assign core_start = core_active & ~status_core_reset & ~timeout & core_idle;
    assign core_abort = core_error;
    assign core_clear = (apb_pwrite & hit_flags) ? apb_pwdata[3:0] : 4'd0;

    always @(posedge clk_apb) begin
        if (apb_reset)
            waiting <= 1'b0;
        else
            waiting <= core_active & ~core_error & ~core_complete;
    end

    always @(posedge clk_apb) begin
        if (apb_reset | ~waiting)
            wait_count <= 4'd0;
        else
            wait_count <= wait_count + 4'd1;
    end

    // READ DATA
    wire local_complete = setup & ~hit_core;
    wire complete       = local_complete | core_error | core_complete;
    wire access_error   = (setup & ~hit_local & ~hit_core) | core_error;

    // METAL REVISION
    // Each bit has its own low tie and a high tie beside it, so that a metal-only change sets it.
    wire [7:0] revision;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_revision
            leman_tie_low u_rev_lo (
                .L (revision[bit_index])
            );

            (* keep *)
            leman_tie_high u_rev_hi (
                .H ()
            );
        end
    endgenerate

    wire [31:0] local_value = ({32{hit_id}} & {ID_VALUE, revision})
                            | ({32{hit_ctrl}} & {29'd0, ctrl_bits})
                            | ({32{hit_status}} & {30'd0, status_core_busy, status_core_reset})
                            | ({32{hit_scratch}} & scratch);

    wire [31:0] core_value = hit_flags ? {28'd0, core_flags} : core_instr_count;

    wire [31:0] read_value = ({32{local_complete & ~apb_pwrite}} & local_value)
                           | ({32{core_complete & ~apb_pwrite}} & core_value);

    // RESPONSE
    // The read data register is also clocked in the cycle after a completion, which returns
    // it to 0 while pready is low.
    always @(posedge clk_apb) begin
        if (apb_reset) begin
            ready <= 1'b0;
            error <= 1'b0;
        end else begin
            ready <= complete;
            error <= access_error;
        end
    end

    leman_clock_gate u_gate_read (
        .clk         (clk_apb),
        .enable      (complete | ready | apb_reset),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (apb_reset)
            read_data <= 32'd0;
        else
            read_data <= read_value;
    end

    assign apb_prdata  = read_data;
    assign apb_pready  = ready;
    assign apb_pslverr = error;

endmodule
