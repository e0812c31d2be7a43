// Transform sequencer. Stage 0 is written pair by pair as the loader delivers the
// window, and stages 1 to 6 then issue NUM_BUTTERFLIES butterflies a cycle in natural
// group order. In that order every read falls at least nine cycles after the write it
// depends on, so the stages run back to back and the pipeline drains once. All bank,
// operand and twiddle controls are decoded from one schedule entry that travels down
// a delay line.
module fft_control #(
    parameter int NUM_BUTTERFLIES = 2
) (
    input  logic                                  clk,
    input  logic                                  rst_n,

    input  logic                                  start,
    input  logic [2:0]                            buf_sel,
    output logic                                  load_start,
    output logic [2:0]                            buffer,

    input  logic                                  pair_valid,
    input  logic [5:0]                            pair_index,

    output logic [3:0]                            read_request,
    output logic [3:0][4:0]                       read_address,

    output logic [NUM_BUTTERFLIES-1:0][1:0]       select_a,
    output logic [NUM_BUTTERFLIES-1:0][1:0]       select_b,
    output logic [NUM_BUTTERFLIES-1:0][5:0]       twiddle_index,

    output logic [3:0]                            write_request,
    output logic [3:0][4:0]                       write_address,
    output logic [3:0][1:0]                       write_select,

    output logic                                  busy,
    output logic                                  done,
    output logic [15:0]                           cycles,
    output logic                                  bin_ready
);

    localparam int ELEMENTS = 2 * NUM_BUTTERFLIES;
    localparam int DELAY = 6;
    localparam logic LAST_SLOT = (NUM_BUTTERFLIES == 1);

    // Element indices of one schedule entry

    function automatic logic [6:0] group_base(input logic [2:0] stage, input logic [4:0] group);
        logic [6:0] base;
        case (stage)
            3'd1: base = {group, 2'b00};
            3'd2: base = {group[4:1], 2'b00, group[0]};
            3'd3: base = {group[4:2], 1'b0, group[1], 1'b0, group[0]};
            3'd4: base = {group[4:3], 1'b0, group[2:1], 1'b0, group[0]};
            3'd5: base = {group[4], 1'b0, group[3:1], 1'b0, group[0]};
            default: base = {1'b0, group[4:1], 1'b0, group[0]};
        endcase
        return base;
    endfunction

    function automatic logic [6:0] element(input logic [2:0] stage, input logic [4:0] group, input logic slot,
                                           input int butterfly, input logic bottom);
        logic [6:0] index;
        logic       partner;
        index = group_base(stage, group);
        partner = (NUM_BUTTERFLIES == 1) ? slot : (butterfly == 1);
        if (stage == 3'd1) begin
            index[0] = partner;
        end else begin
            index[1] = partner;
        end
        if (bottom) begin
            index = index | (7'd1 << stage);
        end
        return index;
    endfunction

    function automatic logic [1:0] bank_of(input logic [6:0] index);
        return {index[1], ^index};
    endfunction

    function automatic logic [5:0] twiddle_of(input logic [2:0] stage, input logic [5:0] top);
        logic [5:0] k;
        case (stage)
            3'd1: k = {top[0], 5'd0};
            3'd2: k = {top[1:0], 4'd0};
            3'd3: k = {top[2:0], 3'd0};
            3'd4: k = {top[3:0], 2'd0};
            3'd5: k = {top[4:0], 1'd0};
            default: k = top;
        endcase
        return k;
    endfunction

    // Start and buffer

    assign load_start = start & ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 3'd0;
        end else if (load_start) begin
            buffer <= buf_sel;
        end
    end

    // Stage and group counters

    logic       reading;
    logic [2:0] stage;
    logic [4:0] group;
    logic       slot;
    logic       last_issue;
    logic       load_finished;

    assign last_issue = (stage == 3'd6) && (group == 5'd31) && (slot == LAST_SLOT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            stage <= 3'd1;
            group <= 5'd0;
            slot <= 1'b0;
        end else if (load_finished) begin
            reading <= 1'b1;
            stage <= 3'd1;
            group <= 5'd0;
            slot <= 1'b0;
        end else if (reading) begin
            if (last_issue) begin
                reading <= 1'b0;
            end
            if (slot == LAST_SLOT) begin
                group <= group + 5'd1;
                if (group == 5'd31) begin
                    stage <= stage + 3'd1;
                end
            end
            if (NUM_BUTTERFLIES == 1) begin
                slot <= ~slot;
            end
        end
    end

    // Read requests of the entry being issued

    logic [ELEMENTS-1:0][6:0] issue_element;

    always_comb begin
        for (int butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin
            for (int bottom = 0; bottom < 2; bottom++) begin
                issue_element[2 * butterfly + bottom] = element(stage, group, slot, butterfly, bottom[0]);
            end
        end
    end

    always_comb begin
        read_request = 4'd0;
        read_address = '0;
        for (int index = 0; index < ELEMENTS; index++) begin
            if (reading) begin
                read_request[bank_of(issue_element[index])] = 1'b1;
                read_address[bank_of(issue_element[index])] = issue_element[index][6:2];
            end
        end
    end

    // Schedule delay line, entry 0 is in the banks' read cycle

    logic [DELAY-1:0]      entry_valid;
    logic [DELAY-1:0]      entry_last;
    logic [DELAY-1:0][2:0] entry_stage;
    logic [DELAY-1:0][4:0] entry_group;
    logic [DELAY-1:0]      entry_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_last <= '0;
            entry_stage <= '0;
            entry_group <= '0;
            entry_slot <= '0;
        end else begin
            entry_valid <= {entry_valid[DELAY-2:0], reading};
            entry_last <= {entry_last[DELAY-2:0], reading & last_issue};
            entry_stage <= {entry_stage[DELAY-2:0], stage};
            entry_group <= {entry_group[DELAY-2:0], group};
            entry_slot <= {entry_slot[DELAY-2:0], slot};
        end
    end

    // Operand selects and twiddles for the crossbar cycle

    logic [ELEMENTS-1:0][6:0] select_element;

    always_comb begin
        for (int butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin
            for (int bottom = 0; bottom < 2; bottom++) begin
                select_element[2 * butterfly + bottom] =
                    element(entry_stage[1], entry_group[1], entry_slot[1], butterfly, bottom[0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_a <= '0;
            select_b <= '0;
            twiddle_index <= '0;
        end else begin
            for (int butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin
                select_a[butterfly] <= bank_of(select_element[2 * butterfly]);
                select_b[butterfly] <= bank_of(select_element[2 * butterfly + 1]);
                twiddle_index[butterfly] <= twiddle_of(entry_stage[1], select_element[2 * butterfly][5:0]);
            end
        end
    end

    // Write commands, from a loader pair or from the schedule

    logic [ELEMENTS-1:0][6:0] write_element;
    logic [1:0][6:0]          pair_element;

    always_comb begin
        for (int butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin
            for (int bottom = 0; bottom < 2; bottom++) begin
                write_element[2 * butterfly + bottom] =
                    element(entry_stage[5], entry_group[5], entry_slot[5], butterfly, bottom[0]);
            end
        end
        pair_element[0] = {pair_index, 1'b0};
        pair_element[1] = {pair_index, 1'b1};
    end

    logic [3:0]      write_request_next;
    logic [3:0][4:0] write_address_next;
    logic [3:0][1:0] write_select_next;

    always_comb begin
        write_request_next = 4'd0;
        write_address_next = '0;
        write_select_next = '0;
        if (pair_valid) begin
            for (int index = 0; index < 2; index++) begin
                write_request_next[bank_of(pair_element[index])] = 1'b1;
                write_address_next[bank_of(pair_element[index])] = pair_element[index][6:2];
                write_select_next[bank_of(pair_element[index])] = 2'(index);
            end
        end else if (entry_valid[5]) begin
            for (int index = 0; index < ELEMENTS; index++) begin
                write_request_next[bank_of(write_element[index])] = 1'b1;
                write_address_next[bank_of(write_element[index])] = write_element[index][6:2];
                write_select_next[bank_of(write_element[index])] = 2'(index);
            end
        end
    end

    logic write_last;
    logic final_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= 4'd0;
            write_address <= '0;
            write_select <= '0;
            load_finished <= 1'b0;
            write_last <= 1'b0;
            final_write <= 1'b0;
        end else begin
            write_request <= write_request_next;
            write_address <= write_address_next;
            write_select <= write_select_next;
            load_finished <= pair_valid && (pair_index == 6'd63);
            write_last <= entry_last[5];
            final_write <= write_last;
        end
    end

    // Busy, done and cycle count

    logic [15:0] elapsed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            elapsed <= 16'd0;
            cycles <= 16'd0;
        end else begin
            done <= final_write;
            if (load_start) begin
                busy <= 1'b1;
                elapsed <= 16'd1;
            end else if (final_write) begin
                busy <= 1'b0;
                cycles <= elapsed;
            end else if (busy) begin
                elapsed <= elapsed + 16'd1;
            end
        end
    end

    // Port A is free for bin reads whenever no transform read is presented
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_ready <= 1'b0;
        end else begin
            bin_ready <= ~reading;
        end
    end

endmodule
