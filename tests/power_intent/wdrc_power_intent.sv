// Power-intent checks on each lane's coarse clock gate and multiplier operand registers.
package wdrc_power_intent;

    localparam int LANES = 8;

    longint gate_checks [LANES];
    longint gate_failures [LANES];
    longint operand_checks [LANES];
    longint operand_failures [LANES];
    longint spare_checks [LANES];

endpackage

module wdrc_lane_power_check #(
    parameter int LANE = 0
) (
    input logic        clk,
    input logic        core_rst_n,
    input logic        scan_en,
    input logic        pass_enable,
    input logic        restart,
    input logic        bcast_valid,
    input logic [5:0]  bcast_band,
    input logic        class_valid,
    input logic        energy_clear,
    input logic        spread_clear,
    input logic [3:0]  acc_select,
    input logic        weight_req,
    input logic        gate_enable,
    input logic [53:0] operands
);

    import wdrc_power_intent::*;

    // PASS SCHEDULE
    // The lane samples its enable at edge A and sends its first request at
    // A + 1, which the bank's address register takes at G0 - 7, so G0 = A + 9.
    // The partial sum is complete at G0 + 528 for either lane, counted from
    // the lane's own G0.
    localparam longint ENABLE_TO_G0 = 9;
    localparam longint PASS_SUM_DONE = 528;
    localparam int FILTER_GROUPS = 64;
    localparam int FILTER_SLOTS = 5;
    localparam int CHANNEL_GROUPS = 8;

    // MULTIPLIER TIMING
    // A weight read whose address loads at e is in the lane at e + 3 and is
    // issued there; a product issued at E is accumulated at E + 3, and the
    // readout register takes the new sum one edge later.
    localparam longint FETCH_TO_ISSUE = 3;
    localparam longint ISSUE_TO_ACCUMULATE = 3;
    localparam longint READOUT = 1;
    localparam longint SPREAD_DONE = FETCH_TO_ISSUE + ISSUE_TO_ACCUMULATE + READOUT;

    // Products the pass issues at offset E - G0: filter slots 0 to 4 of
    // groups 0 to 63, y*yh, y*yl and a0*y[n] in slots 5 to 7 of group
    // 8c + 8, and a1*y[n-1] in slot 5 of group 8c + 9.
    function automatic bit pass_product(input longint offset);
        longint group_index;
        int slot;
        if (offset < 0)
            return 1'b0;
        group_index = offset / 8;
        slot = int'(offset % 8);
        if (group_index < FILTER_GROUPS && slot < FILTER_SLOTS)
            return 1'b1;
        if (group_index >= CHANNEL_GROUPS && group_index <= FILTER_GROUPS && group_index % CHANNEL_GROUPS == 0
                && slot >= 5)
            return 1'b1;
        if (group_index > CHANNEL_GROUPS && group_index <= FILTER_GROUPS + 1 && group_index % CHANNEL_GROUPS == 1
                && slot == 5)
            return 1'b1;
        return 1'b0;
    endfunction

    // SPREADING WORK
    // Word j gives one product for each band i of the lane with j - i + 8 in 0 to 15.
    function automatic int spread_products(input logic [5:0] band);
        int count = 0;
        for (int i = 8 * LANE; i < 8 * LANE + 8; i++)
            if (int'(band) - i + 8 >= 0 && int'(band) - i + 8 <= 15)
                count++;
        return count;
    endfunction

    // WORK MODEL
    // Every word on the tile bus is work for its own edge, also one for the
    // bands of another lane, since the lane decodes the band behind its gate.
    longint      edge_index;
    bit          reset_seen;
    logic        enable_q;
    logic [3:0]  select_q;
    longint      work_until;
    bit          pass_known;
    longint      pass_g0;
    int          products_owed;
    logic [2:0]  fetch_history;
    bit          slot_idle_q;
    bit          slot_spare_q;
    logic [53:0] operands_q;

    wire         select_moved = acc_select != select_q;
    wire         bus_word = bcast_valid | class_valid | energy_clear | spread_clear | select_moved;
    wire         pass_live = pass_known && edge_index <= pass_g0 + PASS_SUM_DONE;
    wire [31:0]  word_products = bcast_valid ? spread_products(bcast_band) : 0;
    wire         no_work = !bus_word && products_owed == 0 && edge_index > work_until;
    wire         product_now = (pass_live && pass_product(edge_index - pass_g0)) || fetch_history[FETCH_TO_ISSUE-1];

    function automatic longint latest(input longint first, input longint second);
        return (first > second) ? first : second;
    endfunction

    always @(posedge clk or negedge core_rst_n) begin
        longint busy_until;
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
            edge_index <= 0;
            enable_q <= 1'b0;
            select_q <= 4'd0;
            work_until <= -1;
            pass_known <= 1'b0;
            pass_g0 <= 0;
            products_owed <= 0;
            fetch_history <= 3'd0;
            slot_idle_q <= 1'b0;
            slot_spare_q <= 1'b0;
        end else begin
            // CLOCK GATE CLOSED WITHOUT WORK
            // The gate's enable at the rising edge is what its latch holds for
            // that edge. No check runs before the first compute reset.
            if (reset_seen && !scan_en && no_work) begin
                gate_checks[LANE]++;
                gate_closed: assert (!gate_enable) else begin
                    gate_failures[LANE]++;
                    if (gate_failures[LANE] == 1)
                        $error("lane %0d: clock gate open with no work, %0d edges after the compute reset: no pass, bus word, readout, restart or product in flight",
                               LANE, edge_index);
                end
            end

            // OPERANDS HELD IN SLOTS WITHOUT A PRODUCT
            if (reset_seen && slot_idle_q) begin
                operand_checks[LANE]++;
                if (slot_spare_q)
                    spare_checks[LANE]++;
                operands_held: assert (operands == operands_q) else begin
                    operand_failures[LANE]++;
                    if (operand_failures[LANE] == 1)
                        $error("lane %0d: operand registers loaded in a slot that carries no product, %0d edges after the compute reset (0x%014h to 0x%014h)",
                               LANE, edge_index - 1, operands_q, operands);
                end
            end

            // work of later edges
            busy_until = work_until;
            if (pass_enable)
                busy_until = latest(busy_until, edge_index + 1);
            if (pass_enable && !enable_q) begin
                pass_known <= 1'b1;
                pass_g0 <= edge_index + ENABLE_TO_G0;
                busy_until = latest(busy_until, edge_index + ENABLE_TO_G0 + PASS_SUM_DONE);
            end else if (pass_known && !pass_live) begin
                pass_known <= 1'b0;
            end
            // A restart clears at the next edge and refreshes the readout one
            // edge later; a clear or a new select reaches the readout one
            // edge after the lane takes it.
            if (restart)
                busy_until = latest(busy_until, edge_index + 2);
            if (energy_clear || spread_clear || select_moved)
                busy_until = latest(busy_until, edge_index + 1);
            if (weight_req)
                busy_until = latest(busy_until, edge_index + SPREAD_DONE);
            work_until <= busy_until;

            // products owed for queued words
            if (restart)
                products_owed <= 0;
            else
                products_owed <= products_owed + int'(word_products) - int'(weight_req);

            fetch_history <= {fetch_history[1:0], weight_req};
            slot_idle_q <= !product_now;
            slot_spare_q <= !product_now && pass_live && edge_index >= pass_g0;
            operands_q <= operands;
            enable_q <= pass_enable;
            select_q <= acc_select;
            edge_index <= edge_index + 1;
        end
    end

endmodule

module wdrc_power_intent_report;

    import wdrc_power_intent::*;

    function automatic string lane_counts(input longint counts [LANES]);
        string text = "";
        for (int lane = 0; lane < LANES; lane++)
            text = {text, $sformatf(" %0d", counts[lane])};
        return text;
    endfunction

    function automatic longint total(input longint counts [LANES]);
        longint sum = 0;
        for (int lane = 0; lane < LANES; lane++)
            sum += counts[lane];
        return sum;
    endfunction

    function automatic bit every_lane(input longint counts [LANES]);
        for (int lane = 0; lane < LANES; lane++)
            if (counts[lane] == 0)
                return 1'b0;
        return 1'b1;
    endfunction

    // Each check reports its first failure on a lane and counts the rest here.
    final begin
        $display("POWER INTENT COUNT gate_closed %0d (lanes%s)", total(gate_checks), lane_counts(gate_checks));
        $display("POWER INTENT COUNT operands_held %0d (lanes%s)", total(operand_checks), lane_counts(operand_checks));
        $display("POWER INTENT COUNT operands_held_in_pass %0d (lanes%s)", total(spare_checks),
                 lane_counts(spare_checks));
        if (total(gate_failures) != 0)
            $display("POWER INTENT FAILURES gate_closed %0d (lanes%s)", total(gate_failures), lane_counts(gate_failures));
        if (total(operand_failures) != 0)
            $display("POWER INTENT FAILURES operands_held %0d (lanes%s)", total(operand_failures),
                     lane_counts(operand_failures));
        if (!every_lane(gate_checks))
            $error("power intent: the gate check was never exercised on some lane");
        if (!every_lane(operand_checks))
            $error("power intent: the operand check was never exercised on some lane");
    end

endmodule

// BINDING
bind wdrc_lane wdrc_lane_power_check #(
    .LANE(LANE)
) u_power_check (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass_enable(pass_enable),
    .restart(restart),
    .bcast_valid(bcast_valid),
    .bcast_band(bcast_band),
    .class_valid(class_valid),
    .energy_clear(energy_clear),
    .spread_clear(spread_clear),
    .acc_select(acc_select),
    .weight_req(weight_req),
    .gate_enable(lane_enable),
    .operands({op_x, op_y, op_neg, op_dest, op_index, op_shift, op_round, op_first, op_last})
);

bind dijon_wdrc wdrc_power_intent_report u_power_intent_report ();
