// Measurement engine: RSRP, RSSI, Doppler lags, serving-cell discriminators and the search metric.
// A command sequencer issues bin, NRS and channel-estimate reads one a cycle. Every read comes
// back at a fixed latency with a tag, passes descrambling, the shared complex multiplier and
// the accumulators, and a group's last result starts a read-modify-write of the cell state.
// RSRP comes from the magnitudes of a cell's Doppler lag sums over the report interval, which a
// carrier offset turns but does not shrink. At a complete subframe's end whose history leaves
// lags out, a lag-0 pass pairs each element's estimates of the subframe's two slots and adds
// their real sum, weighted by the quarters left out, to the RSRP accumulator. The search metric
// squares the sum of the four estimates, which goes through the multiplier in one extra cycle
// once the last one is in; a tracked slot's cell takes the same cycle to start its cell state
// update. Reports are read out of the cell state word by word and pushed while the next reads go
// on; word 1 waits for the lag magnitudes.
module meas_unit (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          cmd_valid,
    input  logic [1:0]    cmd_op,
    input  logic [2:0]    cmd_b5,
    input  logic [2:0]    cmd_b6,
    input  logic [4:0]    cmd_slot,
    input  logic          cmd_complete,
    input  logic [15:0]   cmd_active,
    input  logic [15:0]   cmd_report_mask,
    input  logic [15:0]   cmd_next_active,
    output logic          busy,

    output logic signed [39:0] metric,
    output logic [35:0]   metric_s2,
    output logic          metric_data,
    output logic          metric_valid,
    output logic          loop_valid,
    output logic [15:0]   e_f,
    output logic [15:0]   e_t,

    input  logic [143:0]  filled_pci,
    input  logic [47:0]   vshift_all,

    output logic          bin_rd_en,
    output logic [2:0]    bin_rd_buf,
    output logic [6:0]    bin_rd_idx,
    input  logic          bin_rd_ready,
    input  logic [31:0]   bin_rd_data,

    output logic          nrs_rd_en,
    output logic [3:0]    nrs_rd_cell,
    output logic [4:0]    nrs_rd_slot,
    input  logic [7:0]    nrs_rd_bits,

    output logic          rpt_push,
    output logic [31:0]   rpt_word,
    input  logic          rpt_space
);

    localparam logic [1:0] OP_SLOT = 2'd0;
    localparam logic [1:0] OP_SUBFRAME_END = 2'd1;
    localparam logic [1:0] OP_REPORT = 2'd2;
    localparam logic [1:0] OP_SEARCH_METRIC = 2'd3;

    localparam logic [2:0] KIND_RSSI = 3'd0;
    localparam logic [2:0] KIND_RE = 3'd1;
    localparam logic [2:0] KIND_SEARCH = 3'd2;
    localparam logic [2:0] KIND_LAG_H = 3'd3;
    localparam logic [2:0] KIND_LAG_G = 3'd4;
    localparam logic [2:0] KIND_CT = 3'd5;
    localparam logic [2:0] KIND_SUM = 3'd6;
    localparam logic [2:0] KIND_LEAK = 3'd7;

    localparam logic [4:0] ST_IDLE = 5'd0;
    localparam logic [4:0] ST_RSSI = 5'd1;
    localparam logic [4:0] ST_NEXT_CELL = 5'd2;
    localparam logic [4:0] ST_LOOKUP = 5'd3;
    localparam logic [4:0] ST_LOOKUP_WAIT = 5'd4;
    localparam logic [4:0] ST_BITS = 5'd5;
    localparam logic [4:0] ST_ISSUE = 5'd6;
    localparam logic [4:0] ST_LEAK = 5'd7;
    localparam logic [4:0] ST_CT_INJECT = 5'd8;
    localparam logic [4:0] ST_SUM_WAIT = 5'd9;
    localparam logic [4:0] ST_SUM_INJECT = 5'd10;
    localparam logic [4:0] ST_SFE_CELL = 5'd11;
    localparam logic [4:0] ST_SFE_LAG = 5'd12;
    localparam logic [4:0] ST_SFE_READ = 5'd13;
    localparam logic [4:0] ST_REP_CELL = 5'd14;
    localparam logic [4:0] ST_REP_READ = 5'd15;
    localparam logic [4:0] ST_REP_CLEAR = 5'd16;
    localparam logic [4:0] ST_REP_WAIT = 5'd17;
    localparam logic [4:0] ST_DRAIN = 5'd18;

    // Command registers
    logic [4:0]   state;
    logic [1:0]   op;
    logic [2:0]   buf5;
    logic [2:0]   buf6;
    logic [4:0]   slot;
    logic         complete;
    logic [15:0]  active;
    logic [15:0]  report_mask;
    logic [15:0]  next_active;
    logic         accept;

    // Sequencer position
    logic [15:0]  remaining;
    logic [3:0]   cell_index;
    logic [2:0]   vshift;
    logic [2:0]   vshift_plus3;
    logic [7:0]   cell_bits;
    logic [1:0]   re_index;
    logic [3:0]   rssi_index;
    logic         rssi_symbol6;
    logic [1:0]   inject_index;
    logic [3:0]   lag_mask;
    logic [1:0]   lag;
    logic [2:0]   element;
    logic         read_g;
    logic [1:0]   word_index;
    logic [6:0]   leak_bin;
    logic [3:0]   first_cell;
    logic         found_cell;
    logic [1:0]   first_lag;
    logic         bin_free;
    logic [3:0]   subcarrier;
    logic         drained;
    logic         finish;

    // Bin request tag
    logic [2:0]   request_kind;
    logic [3:0]   request_cell;
    logic [1:0]   request_index;
    logic [1:0]   request_bits;

    // Channel estimate port
    logic         chan_en;
    logic         chan_we;
    logic [8:0]   chan_addr;
    logic [31:0]  chan_wdata;
    logic [31:0]  chan_rdata;
    logic         chan_read_issue;
    logic [2:0]   chan_kind;
    logic [3:0]   chan_cell;
    logic [1:0]   chan_lag;
    logic         chan_last;

    // Cell state port
    logic         state_en;
    logic         state_we;
    logic [5:0]   state_addr;
    logic [63:0]  state_wdata;
    logic [63:0]  state_rdata;

    // Tag pipeline
    logic         t1_valid;
    logic [2:0]   t1_kind;
    logic [3:0]   t1_cell;
    logic [1:0]   t1_index;
    logic [1:0]   t1_bits;
    logic [1:0]   t1_lag;
    logic         t1_last;
    logic         t2_valid;
    logic [2:0]   t2_kind;
    logic [3:0]   t2_cell;
    logic [1:0]   t2_index;
    logic [1:0]   t2_bits;
    logic [1:0]   t2_lag;
    logic         t2_last;
    logic         e_valid;
    logic [2:0]   e_kind;
    logic [3:0]   e_cell;
    logic [1:0]   e_index;
    logic [1:0]   e_bits;
    logic [1:0]   e_lag;
    logic         e_last;
    logic [31:0]  e_data;
    logic         m1_valid;
    logic [2:0]   m1_kind;
    logic [3:0]   m1_cell;
    logic [1:0]   m1_lag;
    logic         m1_last;
    logic         m2_valid;
    logic [2:0]   m2_kind;
    logic [3:0]   m2_cell;
    logic [1:0]   m2_lag;
    logic         m2_last;
    logic         m3_valid;
    logic [2:0]   m3_kind;
    logic [3:0]   m3_cell;
    logic [1:0]   m3_lag;
    logic         m3_last;
    logic         acc_valid;
    logic [2:0]   acc_kind;
    logic [3:0]   acc_cell;
    logic [1:0]   acc_lag;
    logic         acc_last;

    // Descrambling
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    logic [31:0]        h_hold;
    logic [31:0]        serving_h [4];
    logic [1:0]         pair_p;
    logic [1:0]         pair_q;

    // Multiplier
    logic signed [15:0] mul_x_i;
    logic signed [15:0] mul_x_q;
    logic signed [15:0] mul_y_i;
    logic signed [15:0] mul_y_q;
    logic signed [32:0] mul_re;
    logic signed [32:0] mul_im;

    // Accumulators
    logic [29:0]        rssi_sum;
    logic [35:0]        leak_sum;
    logic signed [37:0] free_sum;
    logic signed [29:0] group_i;
    logic signed [29:0] group_q;
    logic signed [29:0] term_i;
    logic signed [29:0] term_q;
    logic signed [35:0] ct;
    logic signed [35:0] cf;
    logic signed [17:0] element_sum_i;
    logic signed [17:0] element_sum_q;
    logic signed [22:0] sum_low;
    logic signed [17:0] sum_cross_i;
    logic signed [17:0] sum_cross_q;
    logic signed [36:0] square_sum;

    // State update
    logic [2:0]         update_stage;
    logic [1:0]         update_word;
    logic signed [29:0] update_i;
    logic signed [29:0] update_q;
    logic [63:0]        update_result;
    logic               lag0_scale;
    logic [2:0]         lag0_weight;
    logic signed [31:0] lag0_weighted;

    // Cell bookkeeping
    logic [2:0]   hist [16];
    logic [1:0]   sf_ptr;
    logic [7:0]   count;

    // Report readout
    logic [143:0] report_pci;
    logic [1:0]   report_read_word_d1;
    logic [1:0]   report_read_word_d2;
    logic         report_read_d1;
    logic         report_read_d2;
    logic [63:0]  report_word0;
    logic [31:0]  report_lag [3];
    logic [31:0]  lag_abs_i;
    logic [31:0]  lag_abs_q;
    logic         mag_load;
    logic         mag_double;
    logic [31:0]  mag_large;
    logic [31:0]  mag_small;
    logic         mag_sum_load;
    logic         mag_sum_double;
    logic [31:0]  mag_value;
    logic [30:0]  mag_excess;
    logic [33:0]  mag_sum;
    logic [1:0]   mag_count;
    logic signed [34:0] rsrp_word;
    logic [2:0]   captured;
    logic [2:0]   push_index;
    logic         push_start;
    logic         push_available;
    logic         push_load;
    logic [31:0]  push_value;
    logic         push_valid;

    function automatic logic [31:0] add_sat_unsigned(input logic [31:0] base, input logic [29:0] increment);
        logic [32:0] total;
        total = {1'b0, base} + {3'd0, increment};
        add_sat_unsigned = total[32] ? 32'hffff_ffff : total[31:0];
    endfunction

    function automatic logic [31:0] add_sat_signed(input logic [31:0] base, input logic [29:0] increment);
        logic [32:0] total;
        total = {base[31], base} + {{3{increment[29]}}, increment};
        if (total[32] != total[31]) begin
            add_sat_signed = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        end else begin
            add_sat_signed = total[31:0];
        end
    endfunction

    function automatic logic [15:0] sat16_of18(input logic [17:0] value);
        if (value[17] && !(&value[16:15])) begin
            sat16_of18 = 16'h8000;
        end else if (!value[17] && (|value[16:15])) begin
            sat16_of18 = 16'h7fff;
        end else begin
            sat16_of18 = value[15:0];
        end
    endfunction

    function automatic logic [15:0] sat16_high(input logic [19:0] value);
        if (value[19] && !(&value[18:15])) begin
            sat16_high = 16'h8000;
        end else if (!value[19] && (|value[18:15])) begin
            sat16_high = 16'h7fff;
        end else begin
            sat16_high = value[15:0];
        end
    endfunction

    function automatic logic signed [17:0] times_small(input logic signed [15:0] value, input logic [1:0] factor);
        logic signed [17:0] single;
        logic signed [17:0] twice;
        single = factor[0] ? 18'(value) : 18'sd0;
        twice = factor[1] ? (18'(value) <<< 1) : 18'sd0;
        times_small = single + twice;
    endfunction

    assign accept = cmd_valid && !busy;
    assign bin_free = !bin_rd_en || bin_rd_ready;

    // Lowest remaining cell and lag
    always_comb begin
        found_cell = 1'b0;
        first_cell = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (remaining[k]) begin
                found_cell = 1'b1;
                first_cell = 4'(k);
            end
        end
    end

    // Lag 0 pairs the two slots of the subframe for RSRP where the history leaves a lag out; lags
    // 1 to 3 follow the history
    always_comb begin
        if (lag_mask[0]) begin
            first_lag = 2'd0;
        end else if (lag_mask[1]) begin
            first_lag = 2'd1;
        end else if (lag_mask[2]) begin
            first_lag = 2'd2;
        end else begin
            first_lag = 2'd3;
        end
    end

    // Bins 118 to 121 below the carrier, then 6 to 9 above it
    assign leak_bin = 7'(rssi_index[1:0]) + (rssi_index[2] ? 7'd6 : 7'd118);

    // Subcarrier of the next RE
    assign vshift_plus3 = (vshift < 3'd3) ? vshift + 3'd3 : vshift - 3'd3;
    assign subcarrier = (re_index[1] ? {1'b0, vshift_plus3} : {1'b0, vshift}) + (re_index[0] ? 4'd6 : 4'd0);

    assign drained = !bin_rd_en && !t1_valid && !t2_valid && !e_valid && !m1_valid && !m2_valid
        && !m3_valid && !acc_valid && (update_stage == 3'd0) && !state_en && !chan_en && !push_valid;
    assign finish = (state == ST_DRAIN) && drained;

    // Command sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            busy <= 1'b0;
            op <= OP_SLOT;
            buf5 <= 3'd0;
            buf6 <= 3'd0;
            slot <= 5'd0;
            complete <= 1'b0;
            active <= 16'd0;
            report_mask <= 16'd0;
            next_active <= 16'd0;
            remaining <= 16'd0;
            cell_index <= 4'd0;
            vshift <= 3'd0;
            cell_bits <= 8'd0;
            re_index <= 2'd0;
            rssi_index <= 4'd0;
            rssi_symbol6 <= 1'b0;
            inject_index <= 2'd0;
            lag_mask <= 4'd0;
            lag <= 2'd1;
            element <= 3'd0;
            read_g <= 1'b0;
            word_index <= 2'd0;
            bin_rd_en <= 1'b0;
            bin_rd_buf <= 3'd0;
            bin_rd_idx <= 7'd0;
            request_kind <= KIND_RSSI;
            request_cell <= 4'd0;
            request_index <= 2'd0;
            request_bits <= 2'd0;
            nrs_rd_en <= 1'b0;
            nrs_rd_cell <= 4'd0;
            nrs_rd_slot <= 5'd0;
        end else begin
            nrs_rd_en <= 1'b0;
            if (bin_rd_en && bin_rd_ready) begin
                bin_rd_en <= 1'b0;
            end

            case (state)
                ST_IDLE: begin
                    if (accept) begin
                        busy <= 1'b1;
                        op <= cmd_op;
                        buf5 <= cmd_b5;
                        buf6 <= cmd_b6;
                        slot <= cmd_slot;
                        complete <= cmd_complete;
                        active <= cmd_active;
                        report_mask <= cmd_report_mask;
                        next_active <= cmd_next_active;
                        rssi_index <= 4'd0;
                        rssi_symbol6 <= 1'b0;
                        cell_index <= 4'd0;
                        case (cmd_op)
                            OP_SLOT: begin
                                remaining <= cmd_active;
                                state <= ST_RSSI;
                            end
                            OP_SUBFRAME_END: begin
                                remaining <= cmd_complete ? cmd_active : 16'd0;
                                state <= ST_SFE_CELL;
                            end
                            OP_REPORT: begin
                                state <= ST_REP_CELL;
                            end
                            default: begin
                                remaining <= 16'd1;
                                state <= ST_RSSI;
                            end
                        endcase
                    end
                end

                // Wideband power, 12 subcarriers of each NRS symbol (the search's F too)
                ST_RSSI: begin
                    if (bin_free) begin
                        bin_rd_en <= 1'b1;
                        bin_rd_buf <= rssi_symbol6 ? buf6 : buf5;
                        bin_rd_idx <= 7'(rssi_index) + 7'd122;
                        request_kind <= KIND_RSSI;
                        // Back to symbol 5 at the end, where the search's L begins
                        if (rssi_index == 4'd11) begin
                            rssi_index <= 4'd0;
                            rssi_symbol6 <= !rssi_symbol6;
                            if (rssi_symbol6) begin
                                state <= ST_NEXT_CELL;
                            end
                        end else begin
                            rssi_index <= rssi_index + 4'd1;
                        end
                    end
                end

                // NRS of one cell: lookup, then four RE reads
                ST_NEXT_CELL: begin
                    if (found_cell) begin
                        cell_index <= first_cell;
                        remaining[first_cell] <= 1'b0;
                        vshift <= vshift_all[3*first_cell +: 3];
                        nrs_rd_en <= 1'b1;
                        nrs_rd_cell <= first_cell;
                        nrs_rd_slot <= slot;
                        state <= ST_LOOKUP;
                    end else begin
                        state <= ST_DRAIN;
                    end
                end

                ST_LOOKUP: begin
                    state <= ST_LOOKUP_WAIT;
                end

                ST_LOOKUP_WAIT: begin
                    state <= ST_BITS;
                end

                ST_BITS: begin
                    cell_bits <= nrs_rd_bits;
                    re_index <= 2'd0;
                    state <= ST_ISSUE;
                end

                ST_ISSUE: begin
                    if (bin_free) begin
                        bin_rd_en <= 1'b1;
                        bin_rd_buf <= re_index[1] ? buf6 : buf5;
                        bin_rd_idx <= 7'(subcarrier) + 7'd122;
                        request_kind <= (op == OP_SEARCH_METRIC) ? KIND_SEARCH : KIND_RE;
                        request_cell <= cell_index;
                        request_index <= re_index;
                        request_bits <= cell_bits[{re_index, 1'b0} +: 2];
                        re_index <= re_index + 2'd1;
                        if (re_index == 2'd3) begin
                            state <= (op == OP_SEARCH_METRIC) ? ST_LEAK : ST_SUM_WAIT;
                        end
                    end
                end

                // Search only: four bins each side of the carrier in both symbols
                ST_LEAK: begin
                    if (bin_free) begin
                        bin_rd_en <= 1'b1;
                        bin_rd_buf <= rssi_symbol6 ? buf6 : buf5;
                        bin_rd_idx <= leak_bin;
                        request_kind <= KIND_LEAK;
                        rssi_index <= {1'b0, rssi_index[2:0] + 3'd1};
                        if (rssi_index[2:0] == 3'd7) begin
                            rssi_symbol6 <= 1'b1;
                            if (rssi_symbol6) begin
                                state <= ST_SUM_WAIT;
                            end
                        end
                    end
                end

                // The sum of the four estimates is squared once the last one is registered
                ST_SUM_WAIT: begin
                    inject_index <= 2'd0;
                    if (!bin_rd_en && !t1_valid && !t2_valid && !e_valid) begin
                        state <= ST_SUM_INJECT;
                    end
                end

                ST_SUM_INJECT: begin
                    if (op == OP_SEARCH_METRIC) begin
                        state <= ST_DRAIN;
                    end else if (cell_index == 4'd0) begin
                        state <= ST_CT_INJECT;
                    end else begin
                        state <= ST_NEXT_CELL;
                    end
                end

                // Serving-cell pairs
                ST_CT_INJECT: begin
                    inject_index <= inject_index + 2'd1;
                    if (inject_index == 2'd2) begin
                        state <= ST_NEXT_CELL;
                    end
                end

                // Doppler lags: for each lag, H and G read in turn for eight elements
                ST_SFE_CELL: begin
                    if (found_cell) begin
                        cell_index <= first_cell;
                        remaining[first_cell] <= 1'b0;
                        lag_mask <= {hist[first_cell], !(&hist[first_cell])};
                        state <= ST_SFE_LAG;
                    end else begin
                        state <= ST_DRAIN;
                    end
                end

                ST_SFE_LAG: begin
                    element <= 3'd0;
                    read_g <= 1'b0;
                    if (lag_mask == 4'd0) begin
                        state <= ST_SFE_CELL;
                    end else begin
                        lag <= first_lag;
                        lag_mask[first_lag] <= 1'b0;
                        state <= ST_SFE_READ;
                    end
                end

                // Lag 0 reads four pairs, the others eight
                ST_SFE_READ: begin
                    read_g <= !read_g;
                    if (read_g) begin
                        element <= element + 3'd1;
                        if (element == ((lag == 2'd0) ? 3'd3 : 3'd7)) begin
                            state <= ST_SFE_LAG;
                        end
                    end
                end

                // Report readout and clearing, one cell at a time
                ST_REP_CELL: begin
                    word_index <= 2'd0;
                    state <= report_mask[cell_index] ? ST_REP_READ : ST_REP_CLEAR;
                end

                ST_REP_READ: begin
                    word_index <= word_index + 2'd1;
                    if (word_index == 2'd3) begin
                        state <= ST_REP_CLEAR;
                    end
                end

                ST_REP_CLEAR: begin
                    word_index <= word_index + 2'd1;
                    if (word_index == 2'd3) begin
                        state <= ST_REP_WAIT;
                    end
                end

                ST_REP_WAIT: begin
                    if (push_index == 3'd6 || !report_mask[cell_index]) begin
                        cell_index <= cell_index + 4'd1;
                        state <= (cell_index == 4'd15) ? ST_DRAIN : ST_REP_CELL;
                    end
                end

                ST_DRAIN: begin
                    if (drained) begin
                        busy <= 1'b0;
                        state <= ST_IDLE;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // Channel estimate memory: writes from the RE path, reads from the sequencer
    assign chan_read_issue = (state == ST_SFE_READ);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_en <= 1'b0;
            chan_we <= 1'b0;
            chan_addr <= 9'd0;
            chan_wdata <= 32'd0;
            chan_kind <= KIND_LAG_H;
            chan_cell <= 4'd0;
            chan_lag <= 2'd1;
            chan_last <= 1'b0;
        end else if (e_valid && e_kind == KIND_RE) begin
            chan_en <= 1'b1;
            chan_we <= 1'b1;
            chan_addr <= {e_cell, sf_ptr, slot[0], e_index};
            chan_wdata <= {h_q, h_i};
        end else if (chan_read_issue) begin
            chan_en <= 1'b1;
            chan_we <= 1'b0;
            // lag 0: H is element r of the odd slot, G the same element of the even slot
            chan_addr <= {cell_index, read_g ? sf_ptr - lag : sf_ptr,
                          (lag == 2'd0 && !read_g) ? {1'b1, element[1:0]} : element};
            chan_kind <= read_g ? KIND_LAG_G : KIND_LAG_H;
            chan_cell <= cell_index;
            chan_lag <= lag;
            chan_last <= read_g && (element == ((lag == 2'd0) ? 3'd3 : 3'd7));
        end else begin
            chan_en <= 1'b0;
            chan_we <= 1'b0;
        end
    end

    wrap_sram_1p_512x32 u_chan (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (chan_en),
        .we      (chan_we),
        .addr    (chan_addr),
        .wdata   (chan_wdata),
        .rdata   (chan_rdata)
    );

    // Read tags up to the data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_kind <= KIND_RSSI;
            t1_cell <= 4'd0;
            t1_index <= 2'd0;
            t1_bits <= 2'd0;
            t1_lag <= 2'd1;
            t1_last <= 1'b0;
            t2_valid <= 1'b0;
            t2_kind <= KIND_RSSI;
            t2_cell <= 4'd0;
            t2_index <= 2'd0;
            t2_bits <= 2'd0;
            t2_lag <= 2'd1;
            t2_last <= 1'b0;
        end else begin
            if (bin_rd_en && bin_rd_ready) begin
                t1_valid <= 1'b1;
                t1_kind <= request_kind;
                t1_cell <= request_cell;
                t1_index <= request_index;
                t1_bits <= request_bits;
                t1_lag <= 2'd1;
                t1_last <= 1'b0;
            end else if (chan_en && !chan_we) begin
                t1_valid <= 1'b1;
                t1_kind <= chan_kind;
                t1_cell <= chan_cell;
                t1_index <= chan_addr[1:0];
                t1_bits <= 2'd0;
                t1_lag <= chan_lag;
                t1_last <= chan_last;
            end else begin
                t1_valid <= 1'b0;
            end
            t2_valid <= t1_valid;
            t2_kind <= t1_kind;
            t2_cell <= t1_cell;
            t2_index <= t1_index;
            t2_bits <= t1_bits;
            t2_lag <= t1_lag;
            t2_last <= t1_last;
        end
    end

    // Data capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
            e_kind <= KIND_RSSI;
            e_cell <= 4'd0;
            e_index <= 2'd0;
            e_bits <= 2'd0;
            e_lag <= 2'd1;
            e_last <= 1'b0;
            e_data <= 32'd0;
        end else begin
            e_valid <= t2_valid;
            e_kind <= t2_kind;
            e_cell <= t2_cell;
            e_index <= t2_index;
            e_bits <= t2_bits;
            e_lag <= t2_lag;
            e_last <= t2_last;
            if (t2_valid) begin
                e_data <= (t2_kind == KIND_LAG_H || t2_kind == KIND_LAG_G) ? chan_rdata : bin_rd_data;
            end
        end
    end

    // Descrambling: H = Y * conj(a + j*bq), halved and saturated
    assign y_i = e_data[15:0];
    assign y_q = e_data[31:16];
    assign sum_i = (e_bits[0] ? -18'(y_i) : 18'(y_i)) + (e_bits[1] ? -18'(y_q) : 18'(y_q));
    assign sum_q = (e_bits[0] ? -18'(y_q) : 18'(y_q)) - (e_bits[1] ? -18'(y_i) : 18'(y_i));
    assign h_i = sat16_of18(sum_i >>> 1);
    assign h_q = sat16_of18(sum_q >>> 1);

    // Serving-cell pair order by subcarrier
    always_comb begin
        if (vshift < 3'd3) begin
            case (inject_index)
                2'd0: begin
                    pair_p = 2'd0;
                    pair_q = 2'd2;
                end
                2'd1: begin
                    pair_p = 2'd2;
                    pair_q = 2'd1;
                end
                default: begin
                    pair_p = 2'd1;
                    pair_q = 2'd3;
                end
            endcase
        end else begin
            case (inject_index)
                2'd0: begin
                    pair_p = 2'd2;
                    pair_q = 2'd0;
                end
                2'd1: begin
                    pair_p = 2'd0;
                    pair_q = 2'd3;
                end
                default: begin
                    pair_p = 2'd3;
                    pair_q = 2'd1;
                end
            endcase
        end
    end

    // Multiplier operands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_x_i <= 16'sd0;
            mul_x_q <= 16'sd0;
            mul_y_i <= 16'sd0;
            mul_y_q <= 16'sd0;
            m1_valid <= 1'b0;
            m1_kind <= KIND_RSSI;
            m1_cell <= 4'd0;
            m1_lag <= 2'd1;
            m1_last <= 1'b0;
            h_hold <= 32'd0;
            for (int r = 0; r < 4; r++) begin
                serving_h[r] <= 32'd0;
            end
        end else begin
            m1_valid <= 1'b0;
            m1_cell <= e_cell;
            m1_lag <= e_lag;
            m1_last <= e_last;
            if (e_valid) begin
                m1_kind <= e_kind;
                case (e_kind)
                    KIND_RSSI, KIND_LEAK: begin
                        m1_valid <= 1'b1;
                        mul_x_i <= y_i;
                        mul_x_q <= y_q;
                        mul_y_i <= y_i;
                        mul_y_q <= y_q;
                    end
                    KIND_RE: begin
                        if (e_cell == 4'd0) begin
                            serving_h[e_index] <= {h_q, h_i};
                        end
                    end
                    // |Y|^2 of an NRS bin, taken out of the search's F
                    KIND_SEARCH: begin
                        m1_valid <= 1'b1;
                        mul_x_i <= y_i;
                        mul_x_q <= y_q;
                        mul_y_i <= y_i;
                        mul_y_q <= y_q;
                    end
                    KIND_LAG_H: begin
                        h_hold <= e_data;
                    end
                    KIND_LAG_G: begin
                        m1_valid <= 1'b1;
                        mul_x_i <= h_hold[15:0];
                        mul_x_q <= h_hold[31:16];
                        mul_y_i <= y_i;
                        mul_y_q <= y_q;
                    end
                    default: begin
                    end
                endcase
            end else if (state == ST_CT_INJECT) begin
                m1_valid <= 1'b1;
                m1_kind <= KIND_CT;
                m1_last <= 1'b0;
                mul_x_i <= serving_h[pair_q][15:0];
                mul_x_q <= serving_h[pair_q][31:16];
                mul_y_i <= serving_h[pair_p][15:0];
                mul_y_q <= serving_h[pair_p][31:16];
            end else if (state == ST_SUM_INJECT) begin
                // A tracked slot's cell only starts its cell state update here
                m1_valid <= 1'b1;
                m1_kind <= KIND_SUM;
                m1_cell <= cell_index;
                m1_last <= (op == OP_SLOT);
                if (op == OP_SEARCH_METRIC) begin
                    mul_x_i <= element_sum_i[17:2];
                    mul_x_q <= element_sum_q[17:2];
                    mul_y_i <= element_sum_i[17:2];
                    mul_y_q <= element_sum_q[17:2];
                end
            end
        end
    end

    // Sums of H over a cell's four REs. The multiplier takes 16 bits, so SI = 4s + t with
    // t = SI[1:0] goes in as s, and SI^2 = 16s^2 + 8st + t^2 is completed here.
    assign sum_cross_i = times_small(element_sum_i[17:2], element_sum_i[1:0]);
    assign sum_cross_q = times_small(element_sum_q[17:2], element_sum_q[1:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element_sum_i <= 18'sd0;
            element_sum_q <= 18'sd0;
            sum_low <= 23'sd0;
        end else if (accept) begin
            element_sum_i <= 18'sd0;
            element_sum_q <= 18'sd0;
        end else if (e_valid && e_kind == KIND_SEARCH) begin
            element_sum_i <= element_sum_i + 18'(h_i);
            element_sum_q <= element_sum_q + 18'(h_q);
        end else if (state == ST_SUM_INJECT) begin
            element_sum_i <= 18'sd0;
            element_sum_q <= 18'sd0;
            sum_low <= ((23'(sum_cross_i) + 23'(sum_cross_q)) <<< 3)
                + 23'({2'b00, element_sum_i[1:0]} * {2'b00, element_sum_i[1:0]}) + 23'({2'b00, element_sum_q[1:0]} * {2'b00, element_sum_q[1:0]});
        end
    end

    // Stages load alongside the tags, and mul_re and mul_im are read only under acc_valid
    meas_cmul u_cmul (
        .clk           (clk),
        .rst_n         (rst_n),
        .operand_valid (m1_valid),
        .partial_valid (m2_valid),
        .product_valid (m3_valid),
        .x_i           (mul_x_i),
        .x_q           (mul_x_q),
        .y_i           (mul_y_i),
        .y_q           (mul_y_q),
        .re            (mul_re),
        .im            (mul_im)
    );

    // Tags alongside the multiplier
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m2_valid <= 1'b0;
            m2_kind <= KIND_RSSI;
            m2_cell <= 4'd0;
            m2_lag <= 2'd1;
            m2_last <= 1'b0;
            m3_valid <= 1'b0;
            m3_kind <= KIND_RSSI;
            m3_cell <= 4'd0;
            m3_lag <= 2'd1;
            m3_last <= 1'b0;
            acc_valid <= 1'b0;
            acc_kind <= KIND_RSSI;
            acc_cell <= 4'd0;
            acc_lag <= 2'd1;
            acc_last <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
            m2_kind <= m1_kind;
            m2_cell <= m1_cell;
            m2_lag <= m1_lag;
            m2_last <= m1_last;
            m3_valid <= m2_valid;
            m3_kind <= m2_kind;
            m3_cell <= m2_cell;
            m3_lag <= m2_lag;
            m3_last <= m2_last;
            acc_valid <= m3_valid;
            acc_kind <= m3_kind;
            acc_cell <= m3_cell;
            acc_lag <= m3_lag;
            acc_last <= m3_last;
        end
    end

    // Accumulators
    assign term_i = 30'(mul_re >>> 8);
    assign term_q = 30'(mul_im >>> 8);

    assign lag0_weighted = (lag0_weight[0] ? 32'(update_i) : 32'sd0) + (lag0_weight[1] ? (32'(update_i) <<< 1) : 32'sd0)
        + (lag0_weight[2] ? (32'(update_i) <<< 2) : 32'sd0);

    // |S|^2 of the search, from the squared high bits and the low terms
    assign square_sum = (37'(mul_re) <<< 4) + 37'(sum_low);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rssi_sum <= 30'd0;
            leak_sum <= 36'd0;
            free_sum <= 38'sd0;
            group_i <= 30'sd0;
            group_q <= 30'sd0;
            ct <= 36'sd0;
            cf <= 36'sd0;
            metric <= 40'sd0;
            metric_s2 <= 36'd0;
            metric_data <= 1'b0;
            metric_valid <= 1'b0;
            update_i <= 30'sd0;
            update_q <= 30'sd0;
            update_word <= 2'd0;
            lag0_scale <= 1'b0;
            lag0_weight <= 3'd0;
        end else begin
            metric_valid <= 1'b0;
            // Cleared for a subframe end too, whose lag-0 update of word 0 adds no RSSI
            if (accept && (cmd_op == OP_SLOT || cmd_op == OP_SUBFRAME_END)) begin
                rssi_sum <= 30'd0;
            end else if (acc_valid && acc_kind == KIND_RSSI) begin
                rssi_sum <= rssi_sum + 30'(mul_re[32:6]);
            end

            if (accept) begin
                leak_sum <= 36'd0;
            end else if (acc_valid && acc_kind == KIND_LEAK) begin
                leak_sum <= leak_sum + 36'(mul_re[31:0]);
            end

            // Search: the carrier's 24 bins less the four NRS bins
            if (accept) begin
                free_sum <= 38'sd0;
            end else if (acc_valid && acc_kind == KIND_RSSI && op == OP_SEARCH_METRIC) begin
                free_sum <= free_sum + 38'(mul_re[31:0]);
            end else if (acc_valid && acc_kind == KIND_SEARCH) begin
                free_sum <= free_sum - 38'(mul_re[31:0]);
            end

            if (accept && cmd_op == OP_SUBFRAME_END) begin
                cf <= 36'sd0;
            end else if (acc_valid && acc_kind == KIND_LAG_G && acc_cell == 4'd0 && acc_lag == 2'd1) begin
                cf <= cf + 36'(mul_im);
            end

            if (finish && (op == OP_SUBFRAME_END || op == OP_REPORT)) begin
                ct <= 36'sd0;
            end else if (acc_valid && acc_kind == KIND_CT) begin
                ct <= ct + 36'(mul_im);
            end

            if (acc_valid && acc_kind == KIND_LAG_G) begin
                if (acc_last) begin
                    group_i <= 30'sd0;
                    group_q <= 30'sd0;
                    update_i <= group_i + term_i;
                    update_q <= group_q + term_q;
                    update_word <= acc_lag;
                end else begin
                    group_i <= group_i + term_i;
                    group_q <= group_q + term_q;
                end
            end

            // The lag-0 sum counts for the quarters of the subframe that the Doppler lags leave
            // out: lag 1 two, lags 2 and 3 one each, where the history has them. The weighting
            // takes the next cycle, two cycles before the cell state write.
            lag0_scale <= acc_valid && acc_kind == KIND_LAG_G && acc_last && acc_lag == 2'd0;
            if (acc_valid && acc_kind == KIND_LAG_G && acc_last && acc_lag == 2'd0) begin
                lag0_weight <= 3'd4 - {1'b0, hist[acc_cell][0], 1'b0} - {2'b00, hist[acc_cell][1]}
                    - {2'b00, hist[acc_cell][2]};
            end
            if (lag0_scale) begin
                update_i <= 30'(lag0_weighted >>> 2);
            end

            // A tracked slot adds RSSI alone; RSRP comes at the subframe end
            if (acc_valid && acc_kind == KIND_SUM && acc_last) begin
                update_i <= 30'sd0;
                update_word <= 2'd0;
            end

            if (acc_valid && acc_kind == KIND_SUM && op == OP_SEARCH_METRIC) begin
                metric <= 40'(41'(square_sum) - (41'(leak_sum) <<< 4));
                metric_s2 <= 36'(square_sum);
                metric_data <= 40'(free_sum) > $signed({2'b00, leak_sum, 2'b00});
                metric_valid <= 1'b1;
            end
        end
    end

    // Cell state read-modify-write, and the report port
    always_comb begin
        if (update_word == 2'd0) begin
            update_result = {add_sat_unsigned(state_rdata[63:32], rssi_sum),
                             add_sat_signed(state_rdata[31:0], update_i)};
        end else begin
            update_result = {add_sat_signed(state_rdata[63:32], update_q),
                             add_sat_signed(state_rdata[31:0], update_i)};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_stage <= 3'd0;
            state_en <= 1'b0;
            state_we <= 1'b0;
            state_addr <= 6'd0;
            state_wdata <= 64'd0;
        end else begin
            update_stage <= {update_stage[1:0], 1'b0};
            if (acc_valid && acc_last && (acc_kind == KIND_SUM || acc_kind == KIND_LAG_G)) begin
                update_stage[0] <= 1'b1;
                state_en <= 1'b1;
                state_we <= 1'b0;
                state_addr <= {acc_cell, (acc_kind == KIND_SUM) ? 2'd0 : acc_lag};
            end else if (update_stage[2]) begin
                state_en <= 1'b1;
                state_we <= 1'b1;
                state_wdata <= update_result;
            end else if (state == ST_REP_READ || state == ST_REP_CLEAR) begin
                state_en <= 1'b1;
                state_we <= (state == ST_REP_CLEAR);
                state_addr <= {cell_index, word_index};
                state_wdata <= 64'd0;
            end else begin
                state_en <= 1'b0;
                state_we <= 1'b0;
            end
        end
    end

    wrap_sram_1p_64x64 u_state (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (state_en),
        .we      (state_we),
        .addr    (state_addr),
        .wdata   (state_wdata),
        .rdata   (state_rdata)
    );

    // A cell register written while a report waits may start a new fill before that report goes
    // out, so every cell's PCI is taken as the boundary begins.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pci <= 144'd0;
        end else if (accept && cmd_op == OP_REPORT) begin
            report_pci <= filled_pci;
        end
    end

    // Report words as they come back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_read_d1 <= 1'b0;
            report_read_d2 <= 1'b0;
            report_read_word_d1 <= 2'd0;
            report_read_word_d2 <= 2'd0;
            report_word0 <= 64'd0;
            for (int w = 0; w < 3; w++) begin
                report_lag[w] <= 32'd0;
            end
        end else begin
            report_read_d1 <= state_en && !state_we && (op == OP_REPORT);
            report_read_word_d1 <= state_addr[1:0];
            report_read_d2 <= report_read_d1;
            report_read_word_d2 <= report_read_word_d1;
            if (report_read_d2) begin
                if (report_read_word_d2 == 2'd0) begin
                    report_word0 <= state_rdata;
                end else begin
                    report_lag[report_read_word_d2 - 2'd1] <= {state_rdata[63:48], state_rdata[31:16]};
                end
            end
        end
    end

    // RSRP of the report: the RSRP accumulator plus (2 |lag 1| + |lag 2| + |lag 3|) >> 3 over the
    // Doppler sums, each |z| taken as M + max(0, (m >> 1) - (M >> 3)) from the larger part M and
    // the smaller m, which is max(M, M - (M >> 3) + (m >> 1)). One lag word a cycle passes the
    // parts, the magnitude and the sum.
    assign lag_abs_i = state_rdata[31] ? 32'(-state_rdata[31:0]) : state_rdata[31:0];
    assign lag_abs_q = state_rdata[63] ? 32'(-state_rdata[63:32]) : state_rdata[63:32];
    assign mag_excess = ({1'b0, mag_small[31:1]} >= {3'd0, mag_large[31:3]})
        ? 31'({1'b0, mag_small[31:1]} - {3'd0, mag_large[31:3]}) : 31'd0;
    assign rsrp_word = 35'(signed'(report_word0[31:0])) + 35'(mag_sum >> 3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_load <= 1'b0;
            mag_double <= 1'b0;
            mag_large <= 32'd0;
            mag_small <= 32'd0;
            mag_sum_load <= 1'b0;
            mag_sum_double <= 1'b0;
            mag_value <= 32'd0;
            mag_sum <= 34'd0;
            mag_count <= 2'd0;
        end else begin
            mag_load <= report_read_d2 && (report_read_word_d2 != 2'd0);
            mag_sum_load <= mag_load;
            if (report_read_d2 && (report_read_word_d2 != 2'd0)) begin
                mag_double <= (report_read_word_d2 == 2'd1);
                mag_large <= (lag_abs_i >= lag_abs_q) ? lag_abs_i : lag_abs_q;
                mag_small <= (lag_abs_i >= lag_abs_q) ? lag_abs_q : lag_abs_i;
            end
            if (mag_load) begin
                mag_sum_double <= mag_double;
                mag_value <= mag_large + 32'(mag_excess);
            end
            if (push_start) begin
                mag_sum <= 34'd0;
                mag_count <= 2'd0;
            end else if (mag_sum_load) begin
                mag_sum <= mag_sum + (mag_sum_double ? {1'b0, mag_value, 1'b0} : {2'b00, mag_value});
                mag_count <= mag_count + 2'd1;
            end
        end
    end

    assign push_start = (state == ST_REP_CELL) && report_mask[cell_index];

    always_comb begin
        case (push_index)
            3'd0: push_available = 1'b1;
            3'd1: push_available = (mag_count == 2'd3);
            3'd2: push_available = (captured >= 3'd1);
            3'd3: push_available = (captured >= 3'd2);
            3'd4: push_available = (captured >= 3'd3);
            3'd5: push_available = (captured >= 3'd4);
            default: push_available = 1'b0;
        endcase
    end

    always_comb begin
        case (push_index)
            3'd0: push_value = {4'h1, cell_index, 7'd0, report_pci[9*cell_index +: 9], count};
            3'd1: push_value = rsrp_word[34] ? 32'd0 : rsrp_word[31:0];
            3'd2: push_value = report_word0[63:32];
            3'd3: push_value = report_lag[0];
            3'd4: push_value = report_lag[1];
            default: push_value = report_lag[2];
        endcase
    end

    assign push_load = push_available && (!push_valid || rpt_space);
    assign rpt_push = push_valid && rpt_space;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_index <= 3'd6;
            captured <= 3'd0;
            push_valid <= 1'b0;
            rpt_word <= 32'd0;
        end else begin
            if (push_start) begin
                captured <= 3'd0;
            end else if (report_read_d2) begin
                captured <= captured + 3'd1;
            end

            if (push_start) begin
                push_index <= 3'd0;
            end else if (push_load) begin
                push_index <= push_index + 3'd1;
            end

            if (push_load && !push_start) begin
                push_valid <= 1'b1;
                rpt_word <= push_value;
            end else if (rpt_space) begin
                push_valid <= 1'b0;
            end
        end
    end

    // Histories, subframe pointer, slot count and loop outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                hist[k] <= 3'd0;
            end
            sf_ptr <= 2'd0;
            count <= 8'd0;
            loop_valid <= 1'b0;
            e_f <= 16'd0;
            e_t <= 16'd0;
        end else begin
            loop_valid <= 1'b0;
            if (finish) begin
                case (op)
                    OP_SLOT: begin
                        if (count != 8'd255) begin
                            count <= count + 8'd1;
                        end
                    end
                    OP_SUBFRAME_END: begin
                        if (complete && active[0] && hist[0][0]) begin
                            loop_valid <= 1'b1;
                            e_f <= sat16_high(cf[35:16]);
                            e_t <= sat16_high(ct[35:16]);
                        end
                        for (int k = 0; k < 16; k++) begin
                            if (active[k]) begin
                                hist[k] <= {hist[k][1:0], complete};
                            end
                        end
                        sf_ptr <= sf_ptr + 2'd1;
                    end
                    OP_REPORT: begin
                        count <= 8'd0;
                        for (int k = 0; k < 16; k++) begin
                            if (next_active[k] && !active[k]) begin
                                hist[k] <= 3'd0;
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
