`timescale 1ns / 1ps

module tb_masked_adder;

    parameter int WIDTH = 13;

    logic [WIDTH-1:0] a, b;
    logic             a_keep, b_keep;
    logic [WIDTH:0]   sum;

    masked_adder #(.WIDTH(WIDTH)) dut (
        .a      (a),
        .a_keep ({WIDTH{a_keep}}),
        .b      (b),
        .b_keep ({WIDTH{b_keep}}),
        .sum    (sum)
    );

    int errors;
    int vectors;
    int passed;
    int failed;
    int seed;
    int random_vectors;

    // corner values: zero, all ones, both alternating patterns, one-hot, one-cold
    localparam int CORNERS = 4 + 2 * WIDTH;

    function automatic logic [WIDTH-1:0] corner(int index);
        logic [WIDTH-1:0] value;
        value = '0;
        for (int i = 0; i < WIDTH; i++) begin
            case (index)
                0:       value[i] = 1'b0;
                1:       value[i] = 1'b1;
                2:       value[i] = i % 2 == 0;
                3:       value[i] = i % 2 == 1;
                default: value[i] = index < 4 + WIDTH ? i == index - 4 : i != index - 4 - WIDTH;
            endcase
        end
        return value;
    endfunction

    function automatic logic [WIDTH-1:0] random_value();
        logic [WIDTH-1:0] value;
        value = '0;
        for (int i = 0; i < WIDTH; i += 32)
            value = {value, $random(seed)};
        return value;
    endfunction

    task automatic apply(logic [WIDTH-1:0] a_value, logic a_flag, logic [WIDTH-1:0] b_value, logic b_flag);
        logic [WIDTH:0] expected;
        a      = a_value;
        a_keep = a_flag;
        b      = b_value;
        b_keep = b_flag;
        #1;
        expected = {1'b0, a_value & {WIDTH{a_flag}}} + {1'b0, b_value & {WIDTH{b_flag}}};
        vectors++;
        if (sum !== expected) begin
            errors++;
            if (errors <= 5)
                $display("mismatch: a %h keep %b, b %h keep %b: sum %h, expected %h",
                         a_value, a_flag, b_value, b_flag, sum, expected);
        end
    endtask

    task automatic verdict(string name);
        if (errors == 0) begin
            passed++;
            $display("pass WIDTH %0d %s: %0d vectors", WIDTH, name, vectors);
        end else begin
            failed++;
            $display("FAIL WIDTH %0d %s: %0d of %0d vectors wrong", WIDTH, name, errors, vectors);
        end
        errors  = 0;
        vectors = 0;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("random=%d", random_vectors))
            random_vectors = 20000;
        errors  = 0;
        vectors = 0;
        passed  = 0;
        failed  = 0;

        for (int keep = 0; keep < 4; keep++)
            for (int i = 0; i < CORNERS; i++)
                for (int j = 0; j < CORNERS; j++)
                    apply(corner(i), keep[1], corner(j), keep[0]);
        verdict("corners");

        // every input when the space is small
        if (WIDTH <= 6) begin
            for (int keep = 0; keep < 4; keep++)
                for (int i = 0; i < 1 << WIDTH; i++)
                    for (int j = 0; j < 1 << WIDTH; j++)
                        apply(WIDTH'(i), keep[1], WIDTH'(j), keep[0]);
            verdict("exhaustive");
        end

        for (int keep = 0; keep < 4; keep++) begin
            for (int i = 0; i < random_vectors; i++)
                apply(random_value(), keep[1], random_value(), keep[0]);
            verdict($sformatf("random, keep a %0d b %0d", keep[1], keep[0]));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
