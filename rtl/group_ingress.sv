// ============================================================================
// group_ingress.sv : read return queue and outstanding reads of one group
// ============================================================================

module group_ingress (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         tsv_next_early,

    // Die port
    input  logic         die_link_up,
    input  logic         die_valid,
    input  logic [7:0]   die_valid_lane,
    input  logic [255:0] die_data,
    input  logic [7:0]   die_tag,
    output logic         grant_credit,

    // Link state to the egress and configuration
    output logic         link_up,
    output logic         aborting,

    // Commands leaving the egress
    input  logic         sent_valid,
    input  logic         sent_write,
    input  logic [7:0]   sent_tag,

    // Read crossbar
    output logic         offer,
    output logic [1:0]   offer_port,
    output logic         offer_single,
    input  logic         taken,
    output logic [127:0] beat_data,
    output logic [7:0]   beat_tag,
    output logic         beat_last
);

    localparam logic [7:0] CODE_LINK_ABORT = 8'h04;

    logic tsv_next;

    always_ff @(posedge clk) begin
        tsv_next <= tsv_next_early;
    end

    // ------------------------------------------------------------------------
    // Crossing registers, B edges
    // ------------------------------------------------------------------------

    logic         cross_valid;
    logic [255:0] cross_data;
    logic [7:0]   cross_tag;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cross_valid <= 1'b0;
            link_up     <= 1'b0;
        end else if (~tsv_next) begin
            cross_valid <= die_valid;
            link_up     <= die_link_up;
        end
    end

    always_ff @(posedge clk) begin
        if (~tsv_next & die_valid) begin
            cross_tag <= die_tag;
        end
    end

    // Each data lane loads on the valid copy of its own die port read lane
    for (genvar lane = 0; lane < 8; lane++) begin : g_read_lane
        always_ff @(posedge clk) begin
            if (~tsv_next & die_valid_lane[lane]) begin
                cross_data[lane*32 +: 32] <= die_data[lane*32 +: 32];
            end
        end
    end

    // A crossing entry is new only in the cycle that ends in an A edge
    logic arriving;

    assign arriving = tsv_next & cross_valid;

    // ------------------------------------------------------------------------
    // Queue and tag array
    // ------------------------------------------------------------------------

    logic [6:0]      write_ptr;
    logic [6:0]      read_ptr;
    logic [6:0]      count;
    logic            queue_empty;
    logic [63:0][7:0] tags;
    logic [7:0]      head_tag;

    assign count       = write_ptr - read_ptr;
    assign queue_empty = write_ptr == read_ptr;
    assign head_tag    = tags[read_ptr[5:0]];

    // ------------------------------------------------------------------------
    // Offers to the read crossbar
    // ------------------------------------------------------------------------

    logic       granted_q;
    logic       second_q;
    logic       offer_queue;
    logic       offer_bypass;
    logic       offer_abort;
    logic [7:0] scan;
    logic       scan_hit;
    logic       scan_settled;
    logic       scan_step;
    logic [255:0] outstanding;

    // The queue is read on B edges and the bypass taken on A edges. An entry
    // is offered only after the previous one has left its output register.
    assign offer_queue  = ~tsv_next & ~queue_empty & ~granted_q;
    assign offer_bypass = arriving & queue_empty & ~granted_q;
    assign offer_abort  = aborting & queue_empty & ~arriving & scan_settled & scan_hit & ~granted_q;

    assign offer        = offer_queue | offer_bypass | offer_abort;
    assign offer_single = offer_abort;

    always_comb begin
        if (offer_queue) begin
            offer_port = head_tag[7:6];
        end else if (offer_bypass) begin
            offer_port = cross_tag[7:6];
        end else begin
            offer_port = scan[7:6];
        end
    end

    logic take_queue;
    logic take_bypass;
    logic take_abort;
    logic store;

    assign take_queue  = taken & offer_queue;
    assign take_bypass = taken & offer_bypass;
    assign take_abort  = taken & offer_abort;
    assign store       = arriving & ~take_bypass;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_ptr <= 7'd0;
            read_ptr  <= 7'd0;
        end else begin
            if (store) begin
                write_ptr <= write_ptr + 7'd1;
            end
            if (take_queue) begin
                read_ptr <= read_ptr + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            tags[write_ptr[5:0]] <= cross_tag;
        end
    end

    logic [255:0] queue_read_data;

    sram_64x256 u_read_queue (
        .clk        (clk),
        .enable     (store | take_queue),
        .write      (store),
        .address    (store ? write_ptr[5:0] : read_ptr[5:0]),
        .write_data (cross_data),
        .read_data  (queue_read_data)
    );

    // ------------------------------------------------------------------------
    // Output register and beats
    // ------------------------------------------------------------------------

    logic         out_abort;
    logic         out_crossing;
    logic [7:0]   out_tag;
    logic [127:0] out_upper;
    logic [255:0] entry;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            granted_q <= 1'b0;
            second_q  <= 1'b0;
        end else begin
            granted_q <= taken;
            second_q  <= granted_q & ~out_abort;
        end
    end

    always_ff @(posedge clk) begin
        if (taken) begin
            out_abort    <= offer_abort;
            out_crossing <= offer_bypass;
            out_tag      <= offer_queue ? head_tag : (offer_bypass ? cross_tag : scan);
        end
    end

    // Beat 0 comes straight from the SRAM or the crossing register in the
    // cycle after the grant, and only beat 1 is registered here.
    assign entry = out_crossing ? cross_data : queue_read_data;

    always_ff @(posedge clk) begin
        if (granted_q & ~out_abort) begin
            out_upper <= entry[255:128];
        end
    end

    always_comb begin
        if (second_q) begin
            beat_data = out_upper;
        end else if (out_abort) begin
            beat_data = {CODE_LINK_ABORT, 120'd0};
        end else begin
            beat_data = entry[127:0];
        end
    end

    assign beat_tag  = out_tag;
    assign beat_last = second_q | out_abort;

    // ------------------------------------------------------------------------
    // Read data credits
    // ------------------------------------------------------------------------

    logic [6:0] owed;
    logic [6:0] count_next;
    logic       credit_sent;

    assign count_next  = count + 7'(store) - 7'(take_queue);
    assign credit_sent = ~tsv_next & link_up & (owed != 7'd0);

    // While the link is down the die holds no credit, so the whole free
    // space is granted again once it comes up.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            owed <= 7'd0;
        end else if (~link_up) begin
            owed <= 7'd64 - count_next;
        end else begin
            owed <= owed + 7'(take_queue | take_bypass) - 7'(credit_sent);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            grant_credit <= 1'b0;
        end else if (~tsv_next) begin
            grant_credit <= credit_sent;
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding reads and LINK_ABORT
    // ------------------------------------------------------------------------

    logic set_sent;
    logic any_outstanding;

    assign set_sent        = tsv_next & sent_valid & ~sent_write;
    assign any_outstanding = |outstanding;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            outstanding <= '0;
        end else begin
            for (int tag = 0; tag < 256; tag++) begin
                if (set_sent && sent_tag == 8'(tag)) begin
                    outstanding[tag] <= 1'b1;
                end else if (arriving && cross_tag == 8'(tag)) begin
                    outstanding[tag] <= 1'b0;
                end else if (take_abort && scan == 8'(tag)) begin
                    outstanding[tag] <= 1'b0;
                end
            end
        end
    end

    // The egress sends nothing until every read lost with the link has been
    // answered.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            aborting <= 1'b0;
        end else begin
            aborting <= any_outstanding & (aborting | ~link_up);
        end
    end

    // The 256-way lookup of the scanned tag is registered, because its path
    // runs through the read crossbar into the other groups' SRAM enables. The
    // lookup is taken again after every step and every arrival, so an answer
    // is never offered for a tag that has just been cleared.
    assign scan_step = aborting & scan_settled & (~scan_hit | take_abort);

    always_ff @(posedge clk) begin
        scan_hit <= outstanding[scan];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scan_settled <= 1'b0;
        end else begin
            scan_settled <= ~scan_step & ~arriving;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            scan <= 8'd0;
        end else if (scan_step) begin
            scan <= scan + 8'd1;
        end
    end

endmodule
