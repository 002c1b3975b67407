// Task lemma: with each reset pin held low for 40 ns and both clocks running, the handshake's request
// is low from the release of rst_core_n until four APB cycles after it. Task prove: under that
// condition the APB block answers at its ports exactly as a copy whose handshake arms in the first
// cycle after a core reset. Accesses to INSTR_COUNT and FLAGS are left out of those four APB cycles.
module handshake_rearm (
    input         clk_core,
    input         clk_apb,
    input         rst_core_n,
    input         rst_apb_n,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    input         core_busy,
    input         core_cmpl_valid,
    input  [3:0]  core_cmpl_flags,
    input         request_probe         // tied to u_block.u_handshake.request by the script
);
    // MODES
    // Task early drops the open window, which the lemma needs, so it checks the reset length instead.
`ifdef EARLY_ACCESS
`define LENGTH_CHECKED
`elsif LEMMA
`ifndef SHORT_RESET
`define LENGTH_CHECKED
`endif
`elsif SHORT_RESET
`else
`define LEMMA_ASSUMED
`endif

    localparam integer RESET_CORE_CYCLES = 34;     // 40 ns at 1176 ps
    localparam integer RESET_APB_CYCLES  = 4;      // 40 ns at 10 ns
    localparam integer OPEN_APB_CYCLES   = 4;

    wire        core_reset;
    wire        apb_reset;

    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [2:0]  enables;
    wire [31:0] mutant_prdata;
    wire        mutant_pready;
    wire        mutant_pslverr;
    wire [2:0]  mutant_enables;

    leman_reset_sync u_core_reset_sync (
        .clk (clk_core), .rst_pin_n (rst_core_n), .scan_mode (1'b0), .reset (core_reset)
    );

    leman_reset_sync u_apb_reset_sync (
        .clk (clk_apb), .rst_pin_n (rst_apb_n), .scan_mode (1'b0), .reset (apb_reset)
    );

    (* keep *) leman_apb_block u_block (
        .clk_apb (clk_apb), .apb_reset (apb_reset),
        .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
        .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
        .apb_prdata (prdata), .apb_pready (pready), .apb_pslverr (pslverr),
        .clk_core (clk_core), .core_reset (core_reset),
        .core_disp_enable (enables[0]), .core_fill_enable (enables[1]), .core_rdout_enable (enables[2]),
        .core_busy (core_busy), .core_cmpl_valid (core_cmpl_valid), .core_cmpl_flags (core_cmpl_flags),
        .test_enable (1'b0)
    );

    (* keep *) leman_apb_block_mutant u_mutant (
        .clk_apb (clk_apb), .apb_reset (apb_reset),
        .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
        .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata),
        .apb_prdata (mutant_prdata), .apb_pready (mutant_pready), .apb_pslverr (mutant_pslverr),
        .clk_core (clk_core), .core_reset (core_reset),
        .core_disp_enable (mutant_enables[0]), .core_fill_enable (mutant_enables[1]),
        .core_rdout_enable (mutant_enables[2]),
        .core_busy (core_busy), .core_cmpl_valid (core_cmpl_valid), .core_cmpl_flags (core_cmpl_flags),
        .test_enable (1'b0)
    );

    // CLOCKS
    // clk_core toggles at every step and clk_apb every eight or nine steps, so an APB cycle lasts
    // 8 to 9 core cycles and the phase between the clocks drifts freely.
    reg        clk_core_before;
    reg        clk_apb_before;
    reg  [3:0] apb_steps = 4'd0;
    wire       core_edge = clk_core & ~clk_core_before;
    wire       apb_edge  = clk_apb & ~clk_apb_before;

    always @($global_clock) begin
        clk_core_before <= clk_core;
        clk_apb_before  <= clk_apb;
        apb_steps       <= (clk_apb != clk_apb_before) ? 4'd0 : apb_steps + 4'd1;
    end

    // RESET LENGTH
    reg  [5:0] core_low_core = 6'd0;
    reg  [2:0] core_low_apb  = 3'd0;
    reg  [5:0] apb_low_core  = 6'd0;
    reg  [2:0] apb_low_apb   = 3'd0;
    wire       core_pin_legal = (core_low_core >= RESET_CORE_CYCLES) && (core_low_apb >= RESET_APB_CYCLES);
    wire       apb_pin_legal  = (apb_low_core >= RESET_CORE_CYCLES) && (apb_low_apb >= RESET_APB_CYCLES);

    always @($global_clock) begin
        if (rst_core_n) begin
            core_low_core <= 6'd0;
            core_low_apb  <= 3'd0;
        end else begin
            if (core_edge && core_low_core < RESET_CORE_CYCLES)
                core_low_core <= core_low_core + 6'd1;
            if (apb_edge && core_low_apb < RESET_APB_CYCLES)
                core_low_apb <= core_low_apb + 3'd1;
        end
        if (rst_apb_n) begin
            apb_low_core <= 6'd0;
            apb_low_apb  <= 3'd0;
        end else begin
            if (core_edge && apb_low_core < RESET_CORE_CYCLES)
                apb_low_core <= apb_low_core + 6'd1;
            if (apb_edge && apb_low_apb < RESET_APB_CYCLES)
                apb_low_apb <= apb_low_apb + 3'd1;
        end
    end

    // OPEN WINDOW AFTER A CORE RESET
    reg        rst_core_n_before = 1'b0;
    reg        rst_apb_n_before = 1'b0;
    reg  [2:0] since_release = OPEN_APB_CYCLES;
    wire       core_released = rst_core_n & ~rst_core_n_before;
    wire       open_window   = core_released || since_release < OPEN_APB_CYCLES;
    wire       core_address  = (apb_paddr == 12'h010) || (apb_paddr == 12'h014);

    always @($global_clock) begin
        rst_core_n_before <= rst_core_n;
        rst_apb_n_before  <= rst_apb_n;
        if (core_released)
            since_release <= apb_edge ? 3'd1 : 3'd0;
        else if (apb_edge && since_release < OPEN_APB_CYCLES)
            since_release <= since_release + 3'd1;
    end

    // COMPARISON START
    reg        started = 1'b0;
    reg        core_released_once = 1'b0;
    reg        apb_released_once = 1'b0;
    reg        core_reset_before;
    wire       checking = core_released_once & apb_released_once;

    always @($global_clock) begin
        started            <= 1'b1;
        core_released_once <= core_released_once | rst_core_n;
        apb_released_once  <= apb_released_once | rst_apb_n;
    end

    always @(posedge clk_core)
        core_reset_before <= core_reset;

    // ENVIRONMENT
    always @($global_clock) begin
        assume(clk_core != clk_core_before);
        if (apb_steps < 4'd7)
            assume(clk_apb == clk_apb_before);
        if (apb_steps >= 4'd8)
            assume(clk_apb != clk_apb_before);

        if (!started)
            assume(!rst_core_n && !rst_apb_n);
`ifdef LENGTH_CHECKED
        if (core_released)
            assume(core_pin_legal);
        if (rst_apb_n && !rst_apb_n_before)
            assume(apb_pin_legal);
`elsif LEMMA_ASSUMED
        if (open_window)
            assume(!request_probe);
`endif

        if (!apb_edge)
            assume($stable({apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata}));
        if (!core_edge)
            assume($stable({core_busy, core_cmpl_valid, core_cmpl_flags}));
        assume(!(core_cmpl_valid && (core_reset || core_reset_before)));
`ifndef EARLY_ACCESS
        assume(!(open_window && apb_psel && core_address));
`endif
    end

    // PROPERTY
`ifdef LEMMA
    always @($global_clock)
        if (open_window)
            assert(!request_probe);
`else
    always @($global_clock)
        if (checking)
            assert({mutant_pready, mutant_pslverr, mutant_prdata, mutant_enables} == {pready, pslverr, prdata, enables});
`endif

endmodule
