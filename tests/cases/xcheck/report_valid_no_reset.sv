// dsp_report_valid toggles from a flop without a reset, so it stays unknown
module mte (
    input logic clk_core,
    input logic rst_core_n,
    input logic dsp_wake,
    output logic dsp_report_valid,
    output logic rf_timing_adjust_valid,
    output logic ring_out_valid,
    output logic shm_out_valid
);
    assign rf_timing_adjust_valid = 1'b0;
    assign ring_out_valid = 1'b0;
    assign shm_out_valid = 1'b0;

    always_ff @(posedge clk_core) begin
        dsp_report_valid <= dsp_report_valid ^ dsp_wake;
    end
endmodule
