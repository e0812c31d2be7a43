// Sample numbering: running index (abs), frame position and ring write flag.
// Each accepted sample takes the numbering held for it here, and the counters then step on to
// the next sample. A tracking start zeroes them and a wake adds its jump to the frame position.
// A search pauses ring writes after its last collected sample, and we resume them, renumbered by
// the search result, at the first later sample that sits at slot position 0.
module sched_timebase (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        accept,
    input  logic        track_start,
    input  logic        track_stop,

    input  logic        wake_apply,
    input  logic [4:0]  wake_slot,
    input  logic [9:0]  wake_spos,

    input  logic        collect,
    input  logic        renumber,
    input  logic [7:0]  renumber_offset,
    output logic        paused,
    output logic        resumed,

    output logic        tb_valid,
    output logic [23:0] tb_abs,
    output logic [4:0]  tb_slot,
    output logic [9:0]  tb_spos,
    output logic        tb_write,
    output logic [23:0] abs_next,
    output logic [23:0] valid_from,
    output logic        valid_from_far
);

    localparam logic [9:0] SLOT_LENGTH = 10'd960;
    localparam logic [9:0] LAST_SPOS = 10'd959;
    localparam logic [4:0] LAST_SLOT = 5'd19;
    localparam logic [9:0] PAUSE_SPOS = 10'd30;

    logic [4:0] slot_next;
    logic [9:0] spos_next;
    logic       resume_armed;

    // pause and resume
    logic resume_now;
    logic pause_now;

    assign resume_now = accept && resume_armed && (spos_next == 10'd0);
    assign pause_now = accept && collect && !paused && (spos_next == PAUSE_SPOS);

    // renumbered position of the resume sample
    logic [7:0] offset_negated;
    logic [4:0] slot_before;
    logic [4:0] renumber_slot;
    logic [9:0] renumber_spos;

    assign offset_negated = 8'd0 - renumber_offset;
    assign slot_before = (slot_next == 5'd0) ? LAST_SLOT : slot_next - 5'd1;

    always_comb begin
        if (renumber_offset == 8'd0) begin
            renumber_slot = slot_next;
            renumber_spos = spos_next;
        end else if (renumber_offset[7]) begin
            renumber_slot = slot_next;
            renumber_spos = {2'd0, offset_negated};
        end else begin
            renumber_slot = slot_before;
            renumber_spos = SLOT_LENGTH - {2'd0, renumber_offset};
        end
    end

    // position of this sample and of the one after it
    logic [4:0] sample_slot;
    logic [9:0] sample_spos;
    logic [4:0] step_slot;
    logic [9:0] step_spos;

    assign sample_slot = resume_now ? renumber_slot : slot_next;
    assign sample_spos = resume_now ? renumber_spos : spos_next;

    always_comb begin
        if (sample_spos == LAST_SPOS) begin
            step_spos = 10'd0;
            step_slot = (sample_slot == LAST_SLOT) ? 5'd0 : sample_slot + 5'd1;
        end else begin
            step_spos = sample_spos + 10'd1;
            step_slot = sample_slot;
        end
    end

    // counters after this cycle's accept
    logic [23:0] abs_after;
    logic [4:0]  slot_after;
    logic [9:0]  spos_after;

    assign abs_after = accept ? abs_next + 24'd1 : abs_next;
    assign slot_after = accept ? step_slot : slot_next;
    assign spos_after = accept ? step_spos : spos_next;

    // wake jump, both parts already reduced below 20 and 960
    logic [10:0] spos_sum;
    logic        spos_carry;
    logic [9:0]  spos_jump;
    logic [5:0]  slot_sum;
    logic [4:0]  slot_jump;

    assign spos_sum = {1'b0, spos_after} + {1'b0, wake_spos};
    assign spos_carry = spos_sum >= {1'b0, SLOT_LENGTH};
    assign spos_jump = spos_carry ? spos_sum[9:0] - SLOT_LENGTH : spos_sum[9:0];
    assign slot_sum = {1'b0, slot_after} + {1'b0, wake_slot} + {5'd0, spos_carry};
    assign slot_jump = (slot_sum >= 6'd20) ? slot_sum[4:0] - 5'd20 : slot_sum[4:0];

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_next <= 24'd0;
            slot_next <= 5'd0;
            spos_next <= 10'd0;
            valid_from <= 24'd0;
        end else if (track_start) begin
            abs_next <= 24'd0;
            slot_next <= 5'd0;
            spos_next <= 10'd0;
            valid_from <= 24'd0;
        end else if (wake_apply) begin
            abs_next <= abs_after;
            slot_next <= slot_jump;
            spos_next <= spos_jump;
            valid_from <= abs_after;
        end else begin
            abs_next <= abs_after;
            slot_next <= slot_after;
            spos_next <= spos_after;
            if (resume_now) begin
                valid_from <= abs_next;
            end
        end
    end

    // Age of valid_from. The 24-bit compare with valid_from holds for 2^23 samples only, so we
    // flag the point from which no window can reach back to valid_from. A window is 128 samples
    // long and ends a few samples behind the newest one, so 512 samples leave a wide margin.
    logic [9:0] valid_age;

    assign valid_from_far = valid_age[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_age <= 10'd0;
        end else if (track_start || wake_apply || resume_now) begin
            valid_age <= 10'd0;
        end else if (accept && !valid_from_far) begin
            valid_age <= valid_age + 10'd1;
        end
    end

    // write pause
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            paused <= 1'b0;
            resume_armed <= 1'b0;
            resumed <= 1'b0;
        end else begin
            resumed <= resume_now && !track_start && !track_stop;
            if (track_start || track_stop) begin
                paused <= 1'b0;
                resume_armed <= 1'b0;
            end else begin
                if (pause_now) begin
                    paused <= 1'b1;
                end else if (resume_now) begin
                    paused <= 1'b0;
                end
                if (renumber) begin
                    resume_armed <= 1'b1;
                end else if (resume_now) begin
                    resume_armed <= 1'b0;
                end
            end
        end
    end

    // sideband of the accepted sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tb_valid <= 1'b0;
            tb_abs <= 24'd0;
            tb_slot <= 5'd0;
            tb_spos <= 10'd0;
            tb_write <= 1'b0;
        end else begin
            tb_valid <= accept;
            if (accept) begin
                tb_abs <= abs_next;
                tb_slot <= sample_slot;
                tb_spos <= sample_spos;
                tb_write <= !paused || resume_now;
            end
        end
    end

endmodule
