// R(E') = floor((2^18 + floor(E' / 2)) / E') for E' = 512 to 1023, two read ports
module reciprocal_rom (
    input  logic       clk,
    input  logic [8:0] address_a,
    input  logic [8:0] address_b,
    output logic [9:0] data_a,
    output logic [9:0] data_b
);

    function automatic logic [9:0] reciprocal(input int index);
        int e_prime;
        e_prime = index + 512;
        return 10'(((1 << 18) + e_prime / 2) / e_prime);
    endfunction

    logic [9:0] table_data [0:511];

    initial
        for (int i = 0; i < 512; i++)
            table_data[i] = reciprocal(i);

    always_ff @(posedge clk) begin
        data_a <= table_data[address_a];
        data_b <= table_data[address_b];
    end

endmodule
