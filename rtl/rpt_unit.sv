// Report queue in front of the dsp_report stream. Words wait in a 16-word FIFO
// and leave through the output register, whose load enable comes straight from
// the dsp_report_ready pin so that no word is repeated or lost when ready
// changes. The pin only selects between values prepared from registers.
module rpt_unit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        meas_push,
    input  logic [31:0] meas_word,
    input  logic        srch_push,
    input  logic [31:0] srch_word,
    output logic        space,

    input  logic        dsp_report_ready,
    output logic [31:0] dsp_report_data,
    output logic        dsp_report_valid
);

    // queue
    logic [31:0] queue [16];
    logic [4:0]  write_ptr;
    logic [4:0]  read_ptr;
    logic        empty;
    logic        push;
    logic [31:0] push_word;
    logic        load;
    logic        pop;

    assign empty = write_ptr == read_ptr;
    assign space = !(write_ptr[4] != read_ptr[4] && write_ptr[3:0] == read_ptr[3:0]);
    assign push = (meas_push || srch_push) && space;
    assign push_word = meas_push ? meas_word : srch_word;

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_ptr[3:0]] <= push_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 5'd0;
        end else if (push) begin
            write_ptr <= write_ptr + 5'd1;
        end
    end

    // output register
    assign load = !dsp_report_valid || dsp_report_ready;
    assign pop = load && !empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= 5'd0;
            dsp_report_valid <= 1'b0;
            dsp_report_data <= 32'd0;
        end else begin
            if (load) begin
                dsp_report_valid <= !empty;
            end
            if (pop) begin
                read_ptr <= read_ptr + 5'd1;
                dsp_report_data <= queue[read_ptr[3:0]];
            end
        end
    end

    // Both pushers share the queue and are scheduled never to collide.
    // The checks stop during reset, which the linter reports as a second use of rst_n.
    /* verilator lint_off SYNCASYNCNET */
    push_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !(meas_push && srch_push));
    push_has_space: assert property (@(posedge clk) disable iff (!rst_n) !((meas_push || srch_push) && !space));
    /* verilator lint_on SYNCASYNCNET */

endmodule
