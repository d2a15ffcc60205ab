// ============================================================================
// reset_ctrl.sv : reset synchronizers and domain reset sequences
// ============================================================================

module reset_ctrl (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            rst_tsv_n,
    input  logic            rst_mgt_n,
    input  logic            tsv_next_early,
    input  logic            mgt_next_early,
    output logic            rst_sync_n,
    output logic            core_reset,
    output logic [3:0]      tsv_reset,
    output logic [3:0][7:0] tsv_reset_lane,
    output logic            mgt_reset,
    output logic            mgt_reset_config,
    output logic [3:0]      mgt_reset_map,
    output logic [3:0]      map_reset,
    output logic            host_hold,
    output logic            tsv_quiesce,
    output logic            reset_done
);

    // Sequence states of the divided domain resets
    localparam logic [1:0] IDLE   = 2'd0;
    localparam logic [1:0] DRAIN  = 2'd1;
    localparam logic [1:0] HOLD   = 2'd2;
    localparam logic [1:0] FINISH = 2'd3;

    // The divider realigns on the second edge at which core_pin is low, and
    // the domains stay in reset for two whole ck_mgt periods after that, so
    // their release waits for a ck_mgt edge from the tenth edge on.
    localparam logic [3:0] SETTLE = 4'd9;

    // Edges of quiesce before a domain reset may be asserted
    localparam logic [1:0] TSV_DRAIN = 2'd2;
    localparam logic [1:0] MGT_DRAIN = 2'd3;

    logic tsv_sync_n;
    logic mgt_sync_n;
    logic core_pin;
    logic tsv_pin;
    logic mgt_pin;
    logic tsv_next;
    logic mgt_next;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    reset_sync u_sync_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    reset_sync u_sync_tsv (
        .clk        (clk),
        .rst_n      (rst_tsv_n),
        .rst_sync_n (tsv_sync_n)
    );

    reset_sync u_sync_mgt (
        .clk        (clk),
        .rst_n      (rst_mgt_n),
        .rst_sync_n (mgt_sync_n)
    );

    // The synchronizer outputs fall asynchronously, so one more register
    // keeps a late assertion from reaching the sequences half resolved.
    always_ff @(posedge clk) begin
        core_pin <= ~rst_sync_n;
        tsv_pin  <= ~tsv_sync_n;
        mgt_pin  <= ~mgt_sync_n;
        tsv_next <= tsv_next_early;
        mgt_next <= mgt_next_early;
    end

    // ------------------------------------------------------------------------
    // rst_n sequence
    // ------------------------------------------------------------------------

    logic       core_busy;
    logic       core_busy_next;
    logic       domain_release;
    logic [3:0] settle;
    logic       settled;

    assign settled        = settle == SETTLE;
    assign domain_release = core_busy & ~core_pin & settled & mgt_next;
    assign core_busy_next = core_pin | (core_busy & ~domain_release);

    always_ff @(posedge clk) begin
        if (core_pin) begin
            settle <= 4'd0;
        end else if (!settled) begin
            settle <= settle + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        core_busy  <= core_busy_next;
        core_reset <= core_pin | core_busy;
        reset_done <= domain_release;
    end

    // ------------------------------------------------------------------------
    // rst_tsv_n sequence
    // ------------------------------------------------------------------------

    // The egress stops popping on tsv_quiesce, and the last command reaches
    // the die port register by the second A edge. One spare edge allows the
    // egress to register tsv_quiesce.
    logic [1:0] tsv_state;
    logic [1:0] tsv_state_next;
    logic [1:0] tsv_count;
    logic [1:0] tsv_count_next;

    always_comb begin
        tsv_state_next = tsv_state;
        tsv_count_next = tsv_count;
        case (tsv_state)
            IDLE: begin
                if (tsv_pin) begin
                    tsv_state_next = DRAIN;
                    tsv_count_next = 2'd0;
                end
            end
            DRAIN: begin
                if (tsv_count >= TSV_DRAIN && tsv_next) begin
                    tsv_state_next = HOLD;
                    tsv_count_next = 2'd0;
                end else if (tsv_count != 2'd3) begin
                    tsv_count_next = tsv_count + 2'd1;
                end
            end
            // tsv_count holds the ck_tsv edges that have already seen the
            // reset, so a release at a count of one gives the second edge.
            HOLD: begin
                if (tsv_next && tsv_count != 2'd0 && !tsv_pin) begin
                    tsv_state_next = FINISH;
                end else if (tsv_next && tsv_count != 2'd3) begin
                    tsv_count_next = tsv_count + 2'd1;
                end
            end
            default: begin
                tsv_state_next = IDLE;
            end
        endcase
        if (core_pin) begin
            tsv_state_next = tsv_pin ? HOLD : IDLE;
            tsv_count_next = 2'd3;
        end
    end

    // One copy for each die port control lane and one for each read lane
    logic tsv_reset_next;

    assign tsv_reset_next = core_busy_next | (tsv_state_next == HOLD);

    always_ff @(posedge clk) begin
        tsv_state      <= tsv_state_next;
        tsv_count      <= tsv_count_next;
        tsv_reset      <= {4{tsv_reset_next}};
        tsv_reset_lane <= {32{tsv_reset_next}};
        tsv_quiesce    <= core_busy_next | (tsv_state_next != IDLE);
    end

    // ------------------------------------------------------------------------
    // rst_mgt_n sequence
    // ------------------------------------------------------------------------

    // Host ready drops first, and a configuration request that host port 0
    // already holds is presented at a ck_mgt edge before the reset rises.
    logic [1:0] mgt_state;
    logic [1:0] mgt_state_next;
    logic [1:0] mgt_count;
    logic [1:0] mgt_count_next;

    always_comb begin
        mgt_state_next = mgt_state;
        mgt_count_next = mgt_count;
        case (mgt_state)
            IDLE: begin
                if (mgt_pin) begin
                    mgt_state_next = DRAIN;
                    mgt_count_next = 2'd0;
                end
            end
            DRAIN: begin
                if (mgt_count >= MGT_DRAIN && mgt_next) begin
                    mgt_state_next = HOLD;
                    mgt_count_next = 2'd0;
                end else if (mgt_count != 2'd3) begin
                    mgt_count_next = mgt_count + 2'd1;
                end
            end
            HOLD: begin
                if (mgt_next && mgt_count != 2'd0 && !mgt_pin) begin
                    mgt_state_next = FINISH;
                end else if (mgt_next && mgt_count != 2'd3) begin
                    mgt_count_next = mgt_count + 2'd1;
                end
            end
            default: begin
                mgt_state_next = IDLE;
            end
        endcase
        if (core_pin) begin
            mgt_state_next = mgt_pin ? HOLD : IDLE;
            mgt_count_next = 2'd3;
        end
    end

    // mgt_reset serves the host ports in ck_core. The configuration gate and
    // each mapping table gate get copies of their own, so that no copy pairs
    // with registers under two ck_mgt gates.
    logic mgt_reset_next;

    assign mgt_reset_next = core_busy_next | (mgt_state_next == HOLD);

    always_ff @(posedge clk) begin
        mgt_state        <= mgt_state_next;
        mgt_count        <= mgt_count_next;
        mgt_reset        <= mgt_reset_next;
        mgt_reset_config <= mgt_reset_next;
        mgt_reset_map    <= {4{mgt_reset_next}};
        map_reset        <= {4{core_busy_next}};
        host_hold        <= core_pin | core_busy | (mgt_state_next != IDLE);
    end

endmodule
