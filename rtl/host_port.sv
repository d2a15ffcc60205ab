// ============================================================================
// host_port.sv : request input and response output of one host port
// ============================================================================

module host_port #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         host_hold,
    input  logic         mgt_reset,
    input  logic         mgt_next_early,
    input  logic         scan_mode,
    input  logic         output_hold,

    // Request pins
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [39:0]  req_cmd,
    input  logic [127:0] req_data,
    input  logic         req_last,

    // Response pins
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [127:0] rsp_data,
    output logic [7:0]   rsp_tag,
    output logic         rsp_last,

    // Head beat to steering
    output logic         head_valid,
    output logic         head_forward,
    output logic         head_second,
    output logic [39:0]  head_cmd,
    output logic [127:0] head_data,
    input  logic         head_take,

    // One-beat response of this port to the read crossbar
    output logic         local_valid,
    output logic [127:0] local_data,
    output logic [7:0]   local_tag,
    input  logic         local_taken,

    // Beats from the read crossbar
    input  logic         push_valid,
    input  logic [127:0] push_data,
    input  logic [7:0]   push_tag,
    input  logic         push_last,
    output logic         pop,

    // Status to configuration
    output logic         frame_error,

    // Configuration request and response, used on port 0 only
    output logic         cfg_req_valid,
    output logic         cfg_req_write,
    output logic [11:0]  cfg_req_address,
    output logic [31:0]  cfg_req_wdata,
    output logic [7:0]   cfg_req_tag,
    input  logic         cfg_rsp_valid,
    input  logic [7:0]   cfg_rsp_code,
    input  logic [31:0]  cfg_rsp_value,
    input  logic [7:0]   cfg_rsp_tag
);

    localparam logic [3:0] OP_READ   = 4'd1;
    localparam logic [3:0] OP_WRITE  = 4'd2;
    localparam logic [3:0] OP_CONFIG = 4'd15;

    localparam logic [7:0] CODE_ERROR = 8'h02;
    localparam logic [7:0] CODE_ABORT = 8'h03;

    logic mgt_next;
    logic hold_outputs;
    logic outputs_on;

    always_ff @(posedge clk) begin
        mgt_next     <= mgt_next_early;
        hold_outputs <= output_hold | scan_mode;
    end

    assign outputs_on = ~scan_mode & ~hold_outputs;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic accept;
    logic expect_second;
    logic pin_second;
    logic pin_last_expected;

    logic         skid_valid;

    assign req_ready = ~skid_valid & ~host_hold & outputs_on;
    assign accept    = req_valid & req_ready;

    assign pin_second        = expect_second;
    assign pin_last_expected = expect_second | (req_cmd[39:36] != OP_WRITE);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            expect_second <= 1'b0;
        end else if (accept) begin
            expect_second <= ~expect_second & (req_cmd[39:36] == OP_WRITE);
        end
    end

    // Held until a ck_mgt edge has taken it
    always_ff @(posedge clk) begin
        if (core_reset) begin
            frame_error <= 1'b0;
        end else begin
            frame_error <= (accept & (req_last != pin_last_expected)) | (frame_error & ~mgt_next);
        end
    end

    // ------------------------------------------------------------------------
    // Input register and skid
    // ------------------------------------------------------------------------

    logic         skid_second;
    logic [39:0]  skid_cmd;
    logic [127:0] skid_data;
    logic         head_leaves;
    logic         head_free;
    logic         local_take;

    assign head_leaves = head_valid & (head_take | local_take);
    assign head_free   = ~head_valid | head_leaves;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | accept;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            if (skid_valid) begin
                head_second <= skid_second;
                head_cmd    <= skid_cmd;
                head_data   <= skid_data;
            end else if (accept) begin
                head_second <= pin_second;
                head_cmd    <= req_cmd;
                head_data   <= req_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept & ~(head_free & ~skid_valid)) begin
            skid_second <= pin_second;
            skid_cmd    <= req_cmd;
            skid_data   <= req_data;
        end
    end

    // ------------------------------------------------------------------------
    // Opcode check
    // ------------------------------------------------------------------------

    logic head_config;
    logic head_error;
    logic cfg_pending;
    logic cfg_unanswered;
    logic answer_launch;
    logic cfg_take;
    logic error_take;

    assign head_forward = ~head_second & ((head_cmd[39:36] == OP_READ) | (head_cmd[39:36] == OP_WRITE));
    assign head_config  = ~head_second & (head_cmd[39:36] == OP_CONFIG) & (PORT == 0);
    assign head_error   = ~head_second & ~head_forward & ~head_config;

    // The response slot is kept free while a packet is pending, so its
    // answer always has a place to land. A packet is handed over only at the
    // edge that loads the answer ahead of it into the response register, so
    // that an rst_mgt_n while rsp_ready holds that answer back finds the
    // packet still waiting here and it is performed after the reset.
    assign cfg_take   = head_valid & head_config & (~cfg_unanswered | answer_launch) & ~local_valid & ~mgt_reset & ~host_hold;
    assign error_take = head_valid & head_error & ~cfg_pending & ~local_valid;
    assign local_take = cfg_take | error_take;

    // ------------------------------------------------------------------------
    // Response slot
    // ------------------------------------------------------------------------

    logic [5:0] local_host_tag;
    logic [5:0] cfg_host_tag;
    logic       local_port0;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            local_valid <= 1'b0;
        end else if (error_take | local_port0) begin
            local_valid <= 1'b1;
        end else if (local_taken) begin
            local_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (error_take) begin
            local_host_tag <= head_cmd[33:28];
        end else if (local_port0) begin
            local_host_tag <= cfg_host_tag;
        end
    end

    assign local_tag = {2'(PORT), local_host_tag};

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    if (PORT == 0) begin : g_config

        logic [7:0]  local_code;
        logic [31:0] local_value;
        logic        cfg_answer;
        logic        cfg_abort;
        logic        mgt_after;

        // A response is taken on the edge after the ck_mgt edge that raised it
        always_ff @(posedge clk) begin
            mgt_after <= mgt_next;
        end

        assign cfg_answer  = cfg_pending & mgt_after & cfg_rsp_valid;
        assign cfg_abort   = cfg_pending & mgt_reset & ~cfg_answer;
        assign local_port0 = cfg_answer | cfg_abort;

        assign cfg_host_tag = cfg_answer ? cfg_rsp_tag[5:0] : cfg_req_tag[5:0];

        always_ff @(posedge clk) begin
            if (core_reset) begin
                cfg_pending <= 1'b0;
            end else if (cfg_take) begin
                cfg_pending <= 1'b1;
            end else if (local_port0) begin
                cfg_pending <= 1'b0;
            end
        end

        // Held until the next ck_mgt edge takes it
        always_ff @(posedge clk) begin
            if (core_reset) begin
                cfg_req_valid <= 1'b0;
            end else if (cfg_take) begin
                cfg_req_valid <= 1'b1;
            end else if (mgt_next | cfg_abort) begin
                cfg_req_valid <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (cfg_take) begin
                cfg_req_write   <= head_cmd[27];
                cfg_req_address <= head_cmd[11:0];
                cfg_req_wdata   <= head_data[31:0];
                cfg_req_tag     <= {2'd0, head_cmd[33:28]};
            end
        end

        always_ff @(posedge clk) begin
            if (error_take) begin
                local_code  <= CODE_ERROR;
                local_value <= 32'd0;
            end else if (cfg_answer) begin
                local_code  <= cfg_rsp_code;
                local_value <= cfg_rsp_value;
            end else if (cfg_abort) begin
                local_code  <= CODE_ABORT;
                local_value <= 32'd0;
            end
        end

        assign local_data = {local_code, 88'd0, local_value};

    end else begin : g_no_config

        assign cfg_pending     = 1'b0;
        assign local_port0     = 1'b0;
        assign cfg_host_tag    = 6'd0;
        assign cfg_req_valid   = 1'b0;
        assign cfg_req_write   = 1'b0;
        assign cfg_req_address = 12'd0;
        assign cfg_req_wdata   = 32'd0;
        assign cfg_req_tag     = 8'd0;
        assign local_data      = {CODE_ERROR, 120'd0};

    end

    // ------------------------------------------------------------------------
    // Response register and skid
    // ------------------------------------------------------------------------

    // Three skid entries, because the read crossbar grants a burst one edge
    // ahead of its first beat without looking at rsp_ready.
    localparam int SKID = 3;

    logic         out_valid;
    logic [127:0] out_data;
    logic [7:0]   out_tag;
    logic         out_last;

    logic [SKID-1:0][136:0] skid_entry;
    logic [1:0]             skid_read;
    logic [1:0]             skid_write;
    logic [1:0]             skid_count;
    logic                   out_free;
    logic                   skid_empty;
    logic                   skid_push;
    logic                   skid_pop;

    assign pop        = out_valid & outputs_on & rsp_ready;
    assign out_free   = ~out_valid | pop;
    assign skid_empty = skid_count == 2'd0;
    assign skid_pop   = out_free & ~skid_empty;
    assign skid_push  = push_valid & ~(out_free & skid_empty);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= ~skid_empty | push_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (~skid_empty) begin
                {out_last, out_tag, out_data} <= skid_entry[skid_read];
            end else if (push_valid) begin
                {out_last, out_tag, out_data} <= {push_last, push_tag, push_data};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            skid_read  <= 2'd0;
            skid_write <= 2'd0;
            skid_count <= 2'd0;
        end else begin
            if (skid_pop) begin
                skid_read <= (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
            end
            if (skid_push) begin
                skid_write <= (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
            end
            skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (skid_push) begin
            skid_entry[skid_write] <= {push_last, push_tag, push_data};
        end
    end

    assign rsp_valid = out_valid & outputs_on;
    assign rsp_data  = out_data;
    assign rsp_tag   = out_tag;
    assign rsp_last  = out_last;

    // ------------------------------------------------------------------------
    // Configuration answer to the pins
    // ------------------------------------------------------------------------

    if (PORT == 0) begin : g_answer

        logic            local_answer;
        logic            push_answer;
        logic [SKID-1:0] skid_answer;
        logic            answer_next;

        always_ff @(posedge clk) begin
            if (error_take) begin
                local_answer <= 1'b0;
            end else if (local_port0) begin
                local_answer <= 1'b1;
            end
        end

        // The read crossbar pushes a granted slot beat at the next edge
        always_ff @(posedge clk) begin
            push_answer <= local_taken & local_answer;
        end

        always_ff @(posedge clk) begin
            if (skid_push) begin
                skid_answer[skid_write] <= push_answer;
            end
        end

        assign answer_next   = skid_empty ? push_answer : skid_answer[skid_read];
        assign answer_launch = answer_next & out_free;

        always_ff @(posedge clk) begin
            if (core_reset) begin
                cfg_unanswered <= 1'b0;
            end else if (cfg_take) begin
                cfg_unanswered <= 1'b1;
            end else if (answer_launch) begin
                cfg_unanswered <= 1'b0;
            end
        end

    end else begin : g_no_answer

        assign cfg_unanswered = 1'b0;
        assign answer_launch  = 1'b0;

    end

endmodule
