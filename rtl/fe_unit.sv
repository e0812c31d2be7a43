// Front end: port register, NCO phase accumulator and complex rotator.
// A sample accepted from the pins is rotated by the table entry at phase[23:16], and the phase then
// advances by the frequency word. Since a sample comes at most once in 56 cycles, one 16x16 multiplier
// forms the four products in turn and two accumulators collect them, all on a gated clock. smp_valid
// is asserted seven cycles after accept. The sideband arrives the cycle after accept and is held in the
// output registers, so smp_abs and its neighbours change before smp_valid is asserted.
module fe_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] rf_iq,
    input  logic        rf_iq_valid,
    output logic        accept,
    input  logic [23:0] tb_abs,
    input  logic [4:0]  tb_slot,
    input  logic [9:0]  tb_spos,
    input  logic        tb_write,
    input  logic [23:0] freq_word,
    input  logic        nco_load,
    input  logic [23:0] nco_load_value,
    output logic [23:0] nco_phase,
    output logic        smp_valid,
    output logic [31:0] smp_data,
    output logic [23:0] smp_abs,
    output logic [4:0]  smp_slot,
    output logic [9:0]  smp_spos,
    output logic        smp_write
);

    logic [31:0]        port_iq;
    logic signed [15:0] table_cos;
    logic signed [15:0] table_sin;

    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    logic signed [15:0] rot_cos;
    logic signed [15:0] rot_sin;
    logic [5:0]         step;
    logic               rotator_enable;
    logic               rotator_clk;

    logic signed [15:0] factor;
    logic signed [15:0] coefficient;
    logic signed [7:0]  coefficient_high;
    logic signed [8:0]  coefficient_low;
    logic signed [23:0] product_high;
    logic signed [23:0] product_low;
    logic signed [31:0] product;
    logic signed [32:0] i_sum;
    logic signed [32:0] q_sum;
    logic signed [17:0] i_round;
    logic signed [17:0] q_round;
    logic [15:0]        i_saturated;
    logic [15:0]        q_saturated;

    // Port register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
        end else begin
            accept <= rf_iq_valid;
        end
    end

    // Read only under accept, so it loads only with a valid sample
    always_ff @(posedge clk) begin
        if (rf_iq_valid) begin
            port_iq <= rf_iq;
        end
    end

    // Phase accumulator, a load overrides the step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_phase <= 24'd0;
        end else if (nco_load) begin
            nco_phase <= nco_load_value;
        end else if (accept) begin
            nco_phase <= nco_phase + freq_word;
        end
    end

    // Table lookup with the phase the sample is rotated by
    fe_sincos_table u_table (
        .index  (nco_phase[23:16]),
        .cosine (table_cos),
        .sine   (table_sin)
    );

    // Sample and table entry
    always_ff @(posedge clk) begin
        if (accept) begin
            in_i <= port_iq[15:0];
            in_q <= port_iq[31:16];
            rot_cos <= table_cos;
            rot_sin <= table_sin;
        end
    end

    // Step sequence and rotator clock enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 6'd0;
            smp_valid <= 1'b0;
            rotator_enable <= 1'b0;
        end else begin
            step <= {step[4:0], accept};
            smp_valid <= step[5];
            rotator_enable <= accept | (|step[4:0]);
        end
    end

    // A sample that comes while the previous one is still being rotated would corrupt both
    // verilator lint_off SYNCASYNCNET
    always_ff @(posedge clk) begin
        if (rst_n) begin
            rotator_busy: assert (!(accept && (|step[4:0]))) else $error("fe_unit: sample accepted during a rotation");
        end
    end
    // verilator lint_on SYNCASYNCNET

    // The gate opens for the six edges that take a sample from the stage 1 registers to the outputs
    wrap_clock_gate u_rotator_gate (
        .clk       (clk),
        .enable    (rotator_enable),
        .scan_en   (scan_en),
        .gated_clk (rotator_clk)
    );

    // Operands in the order I*COS, Q*SIN, Q*COS, I*SIN
    assign factor = (step[0] | step[3]) ? in_i : in_q;
    assign coefficient = (step[0] | step[2]) ? rot_cos : rot_sin;
    assign coefficient_high = coefficient[15:8];
    assign coefficient_low = {1'b0, coefficient[7:0]};

    // Multiplier first stage, the product split on the coefficient byte
    always_ff @(posedge rotator_clk) begin
        product_high <= factor * coefficient_high;
        product_low <= factor * coefficient_low;
    end

    // Multiplier second stage and the sums, rounding constant included
    assign product = (32'(product_high) <<< 8) + 32'(product_low);

    always_ff @(posedge rotator_clk) begin
        if (step[1]) begin
            i_sum <= 33'sd16384 + 33'(product);
        end else if (step[2]) begin
            i_sum <= i_sum + 33'(product);
        end
        if (step[3]) begin
            q_sum <= 33'sd16384 + 33'(product);
        end else if (step[4]) begin
            q_sum <= q_sum - 33'(product);
        end
    end

    // Shift by 15 and saturation into the output register
    assign i_round = 18'(i_sum >>> 15);
    assign q_round = 18'(q_sum >>> 15);

    always_comb begin
        if (i_round[17:15] == 3'b000 || i_round[17:15] == 3'b111) begin
            i_saturated = i_round[15:0];
        end else if (i_round[17]) begin
            i_saturated = 16'h8000;
        end else begin
            i_saturated = 16'h7fff;
        end
    end

    always_comb begin
        if (q_round[17:15] == 3'b000 || q_round[17:15] == 3'b111) begin
            q_saturated = q_round[15:0];
        end else if (q_round[17]) begin
            q_saturated = 16'h8000;
        end else begin
            q_saturated = 16'h7fff;
        end
    end

    always_ff @(posedge rotator_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_data <= 32'd0;
        end else if (step[5]) begin
            smp_data <= {q_saturated, i_saturated};
        end
    end

    // Sideband, valid in the cycle after accept
    always_ff @(posedge rotator_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_abs <= 24'd0;
            smp_slot <= 5'd0;
            smp_spos <= 10'd0;
            smp_write <= 1'b0;
        end else if (step[0]) begin
            smp_abs <= tb_abs;
            smp_slot <= tb_slot;
            smp_spos <= tb_spos;
            smp_write <= tb_write;
        end
    end

endmodule
