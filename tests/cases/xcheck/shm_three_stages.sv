// The through bus takes three cycles, so shm_out_valid is still unknown two cycles after shm_in_valid
module mte (
    input logic clk_core,
    input logic shm_in_valid,
    output logic shm_out_valid,
    output logic dsp_report_valid,
    output logic rf_timing_adjust_valid,
    output logic ring_out_valid
);
    logic first;
    logic second;

    assign dsp_report_valid = 1'b0;
    assign rf_timing_adjust_valid = 1'b0;
    assign ring_out_valid = 1'b0;

    always_ff @(posedge clk_core) begin
        first <= shm_in_valid;
        second <= first;
        shm_out_valid <= second;
    end
endmodule
