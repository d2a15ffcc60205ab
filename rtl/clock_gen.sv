// ============================================================================
// clock_gen.sv : root clock switch, divider phase and scan exit hold
// ============================================================================

module clock_gen (
    input  logic       ck_core,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       rst_sync_n,
    input  logic       reset_done,
    output logic       clk_root,
    output logic       scan_mode_held,
    output logic       tsv_next_early,
    output logic       mgt_next_early,
    output logic       output_hold,
    output logic [3:0] output_hold_group
);

    logic       scan_sync;
    logic       scan_done;
    logic       scan_last;
    logic       reset_last;
    logic       realign;
    logic       phase_high;
    logic [1:0] phase_ahead;
    logic [1:0] phase_next;
    logic       reset_after_scan;
    logic       hold_clear;

    // ------------------------------------------------------------------------
    // Root clock
    // ------------------------------------------------------------------------

    // The root switch alone takes scan_mode as an asynchronous pin. Every
    // other reader takes it behind this buffer, where each mode's
    // constraints hold it.
    mode_buffer u_scan_mode_buffer (
        .a (scan_mode),
        .y (scan_mode_held)
    );

    clock_mux u_root_mux (
        .clk0        (ck_core),
        .clk1        (scan_clk),
        .select      (scan_mode),
        .select_held (scan_mode_held),
        .clk         (clk_root)
    );

    // The root carries no clock between scan entry and the first scan_clk
    // edge, or between scan exit and the switch's ck_core edge 3, so scan
    // entry must reach the divider without a root edge.
    reset_sync u_scan_sync (
        .clk        (clk_root),
        .rst_n      (~scan_mode_held),
        .rst_sync_n (scan_done)
    );

    assign scan_sync = ~scan_done;

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    // The counter runs two edges ahead of the phase that the gates show. Its
    // low bit is kept inverted as tsv_next_early, and mgt_next_early is
    // decoded from both bits, so that no start state disagrees with itself.
    assign phase_ahead    = {phase_high, ~tsv_next_early};
    assign mgt_next_early = tsv_next_early & ~phase_high;

    // Loading 1 only ever lengthens the current divided periods. The load is
    // repeated through scan so that no gate enable is left open when
    // scan_mode falls.
    assign realign    = scan_sync | scan_last | (rst_sync_n & ~reset_last);
    assign phase_next = realign ? 2'd1 : phase_ahead + 2'd1;

    always_ff @(posedge clk_root) begin
        scan_last      <= scan_sync;
        reset_last     <= rst_sync_n;
        phase_high     <= phase_next[1];
        tsv_next_early <= ~phase_next[0];
    end

    // ------------------------------------------------------------------------
    // Scan exit hold
    // ------------------------------------------------------------------------

    // reset_ctrl is scanned and can hold any state after a shift, so a stray
    // reset_done clears the hold only after rst_n has been seen low since
    // the scan session, and only once the pin is released again.
    assign hold_clear = reset_done & reset_after_scan & rst_sync_n;

    // output_hold serves the host ports, and each die port control lane has
    // a copy of its own.
    logic output_hold_next;

    assign output_hold_next = scan_sync | (output_hold & ~hold_clear);

    always_ff @(posedge clk_root) begin
        reset_after_scan  <= ~scan_sync & (reset_after_scan | ~rst_sync_n);
        output_hold       <= output_hold_next;
        output_hold_group <= {4{output_hold_next}};
    end

endmodule
