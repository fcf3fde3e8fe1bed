// Decision unit: compares each point total T = sat24(B + C + G) with the thresholds, steps the
// candidate through the menu and ends the job. The first decision judges the base pass (C = 0) and
// picks the first menu entry from the shortfall. Every later one judges the current candidate and
// either ends the job, adding the current or the previous candidate, or moves on to the next entry.
module sce_decision (
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    input  logic                  config_valid,
    input  logic [15:0]           config_address,
    input  logic [23:0]           config_data,

    input  logic                  job_start,
    input  logic                  job_assist,

    input  logic                  pass_valid,
    input  logic                  pass_base,
    input  logic signed [23:0]    pass_total,
    input  logic [22:0]           background,
    input  logic                  background_valid,

    input  logic                  candidate_valid,
    input  logic [15:0]           candidate_x0,
    input  logic [15:0]           candidate_x1,
    input  logic [15:0]           candidate_y0,
    input  logic [15:0]           candidate_y1,
    input  logic [7:0]            candidate_dose,

    output logic                  clip_start,
    output logic [15:0]           clip_entry,

    output logic                  job_done,
    output logic                  job_added,
    output logic [63:0]           job_shot
);

    localparam logic [15:0] ADDRESS_THR_LOW = 16'h0010;
    localparam logic [15:0] ADDRESS_THR_HIGH = 16'h0011;
    localparam logic [15:0] ADDRESS_STEP_SHIFT = 16'h0012;
    localparam logic [2:0]  LAST_DECISION = 3'd5;

    // Thresholds and menu step
    logic signed [23:0] threshold_low;
    logic signed [23:0] threshold_high;
    logic [4:0]         step_shift;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            threshold_low <= '0;
            threshold_high <= '0;
            step_shift <= '0;
        end else if (config_valid) begin
            if (config_address == ADDRESS_THR_LOW) begin
                threshold_low <= config_data;
            end
            if (config_address == ADDRESS_THR_HIGH) begin
                threshold_high <= config_data;
            end
            if (config_address == ADDRESS_STEP_SHIFT) begin
                step_shift <= config_data[4:0];
            end
        end
    end

    // Current candidate as a shot word, zero when it is empty
    logic        current_added;
    logic [63:0] current_shot;
    logic        previous_added;
    logic [63:0] previous_shot;
    logic [11:0] candidate_width;
    logic [11:0] candidate_height;
    logic        candidate_has_area;

    assign candidate_width = 12'(candidate_x1 - candidate_x0);
    assign candidate_height = 12'(candidate_y1 - candidate_y0);
    assign candidate_has_area = (candidate_x1 > candidate_x0) && (candidate_y1 > candidate_y0);

    always_ff @(posedge core_clk) begin
        if (candidate_valid) begin
            current_added <= candidate_has_area;
            if (candidate_has_area) begin
                current_shot <= {candidate_x0, candidate_y0, candidate_width, candidate_height, candidate_dose};
            end else begin
                current_shot <= '0;
            end
        end
    end

    // Margins of the job
    // With M_low = thr_low - G - B and M_high = G + B - thr_high, taken once per job, every
    // decision needs one addition: shortfall = M_low - C and excess = M_high + C. Before the base
    // pass they hold thr_low - G and G - thr_high, and the base pass folds B in (with C = 0).
    logic               background_taken;
    logic signed [25:0] margin_low;
    logic signed [25:0] margin_high;
    logic signed [25:0] shortfall_next;
    logic signed [25:0] excess_next;

    assign shortfall_next = margin_low - 26'(pass_total);
    assign excess_next = margin_high + 26'(pass_total);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            background_taken <= 1'b0;
        end else if (job_start) begin
            background_taken <= 1'b0;
        end else if (background_valid) begin
            background_taken <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (background_valid && !background_taken) begin
            margin_low <= 26'(threshold_low) - 26'({1'b0, background});
            margin_high <= 26'({1'b0, background}) - 26'(threshold_high);
        end else if (pass_valid && pass_base) begin
            margin_low <= shortfall_next;
            margin_high <= excess_next;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && pass_valid) begin
            assert (background_taken) else $error("background not ready at a decision");
        end
    end

    // D1 shortfall below thr_low and excess over thr_high
    // T saturates only upwards, so T < thr_low exactly when the sum is, and T > thr_high exactly
    // when the sum is and thr_high is below the saturation limit. A saturated T with thr_high at
    // the limit is in the band.
    logic               total_valid;
    logic               total_base;
    logic signed [25:0] shortfall;
    logic signed [25:0] excess;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= pass_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pass_valid) begin
            total_base <= pass_base;
            shortfall <= shortfall_next;
            excess <= excess_next;
        end
    end

    // D2 judgement
    logic               below;
    logic               above;
    logic [24:0]        shortfall_steps;
    logic [2:0]         first_index;
    logic [2:0]         decisions;
    logic               end_job;
    logic               next_candidate;
    logic               add_current;
    logic               add_previous;
    logic [2:0]         next_index;
    logic [2:0]         clip_index;

    assign below = shortfall > 0;
    assign above = excess > 0 && threshold_high != 24'sh7FFFFF;
    assign shortfall_steps = shortfall[24:0] >> step_shift;
    assign first_index = (shortfall_steps > 25'd7) ? 3'd7 : shortfall_steps[2:0];

    always_comb begin
        end_job = 1'b0;
        next_candidate = 1'b0;
        add_current = 1'b0;
        add_previous = 1'b0;
        next_index = clip_index;
        if (total_base) begin
            if (below) begin
                next_candidate = 1'b1;
                next_index = first_index;
            end else begin
                end_job = 1'b1;
            end
        end else if (above) begin
            end_job = 1'b1;
            add_previous = 1'b1;
        end else if (!below || clip_index == 3'd7 || decisions + 3'd1 == LAST_DECISION) begin
            end_job = 1'b1;
            add_current = 1'b1;
        end else begin
            next_candidate = 1'b1;
            next_index = clip_index + 3'd1;
        end
    end

    // Decision state
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            clip_start <= 1'b0;
            job_done <= 1'b0;
        end else begin
            clip_start <= total_valid && next_candidate;
            job_done <= total_valid && end_job;
        end
    end

    // The clipper takes the menu entry one-hot across both menus (serif entries first), to keep a
    // decoder and the job's kind off its first stage.
    always_ff @(posedge core_clk) begin
        if (total_valid) begin
            clip_index <= next_index;
            clip_entry <= 16'd1 << {job_assist, next_index};
            decisions <= total_base ? 3'd1 : decisions + 3'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (job_start) begin
            previous_added <= 1'b0;
        end else if (total_valid && next_candidate && !total_base) begin
            previous_added <= current_added;
            previous_shot <= current_shot;
        end
    end

    always_ff @(posedge core_clk) begin
        if (total_valid && end_job) begin
            job_added <= (add_current && current_added) || (add_previous && previous_added);
            if (add_current) begin
                job_shot <= current_shot;
            end else if (add_previous && previous_added) begin
                job_shot <= previous_shot;
            end else begin
                job_shot <= '0;
            end
        end
    end

    // Iteration bound
    logic       waiting;
    logic [5:0] cycles_since_decision;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            waiting <= 1'b0;
            cycles_since_decision <= '0;
        end else if (total_valid) begin
            waiting <= next_candidate;
            cycles_since_decision <= 6'd1;
        end else if (waiting && cycles_since_decision != 6'd63) begin
            cycles_since_decision <= cycles_since_decision + 6'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst_n && total_valid && !total_base) begin
            assert (waiting && cycles_since_decision <= 6'd20)
                else $error("%0d cycles between decisions", cycles_since_decision);
        end
        if (core_rst_n && job_start) begin
            assert (!waiting) else $error("job started while a candidate is in flight");
        end
    end

endmodule
