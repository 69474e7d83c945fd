// one division a cycle, both numerators one cycle after the start, as the sort applies them
#include "Vtb_position_divider.h"
#include "verilated.h"

#include <cstdio>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

struct Division {
    long energy, eta, phi, row, column, eta_pos, phi_pos;
};

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s divisions.txt\n", argv[0]);
        return 2;
    }
    std::ifstream in(argv[1]);
    std::vector<Division> cases;
    std::string text;
    while (std::getline(in, text)) {
        std::istringstream s(text);
        Division d;
        if (!(s >> d.energy >> d.eta >> d.phi >> d.row >> d.column >> d.eta_pos >> d.phi_pos)) {
            std::fprintf(stderr, "tb: unparsed line: %s\n", text.c_str());
            return 2;
        }
        cases.push_back(d);
    }
    if (cases.empty()) {
        std::fprintf(stderr, "tb: no divisions\n");
        return 2;
    }
    Vtb_position_divider t;
    t.clk = 0;
    t.reset = 1;
    t.start = 0;
    t.eval();
    t.clk = 1;
    t.eval();
    t.clk = 0;
    t.reset = 0;
    t.eval();
    int passed = 0, failed = 0;
    size_t next_check = 0;
    for (size_t cycle = 0; cycle < cases.size() + 10; cycle++) {
        t.start = cycle < cases.size();
        if (cycle < cases.size()) {
            t.energy = cases[cycle].energy;
            t.row = cases[cycle].row;
            t.column = cases[cycle].column;
            t.tag_in = cycle & 15;
        }
        if (cycle >= 1 && cycle - 1 < cases.size()) {
            t.eta_numerator = (uint32_t)cases[cycle - 1].eta & 0x3ffff;
            t.phi_numerator = (uint32_t)cases[cycle - 1].phi & 0xfffff;
        }
        t.eval();
        if (t.done) {
            const Division &d = cases[next_check];
            long eta_pos = (t.payload >> 28) & 0x1ff, phi_pos = (t.payload >> 18) & 0x3ff;
            bool ok = eta_pos == d.eta_pos && phi_pos == d.phi_pos && t.tag == (next_check & 15);
            if (ok) {
                passed++;
            } else {
                failed++;
                if (failed <= 10)
                    std::printf("FAIL Ec %ld eta %ld phi %ld at (%ld, %ld): positions %ld %ld, expected %ld %ld\n",
                                d.energy, d.eta, d.phi, d.row, d.column, eta_pos, phi_pos, d.eta_pos, d.phi_pos);
            }
            next_check++;
        }
        t.clk = 1;
        t.eval();
        t.clk = 0;
        t.eval();
    }
    if (next_check != cases.size()) {
        std::printf("FAIL %zu divisions never finished\n", cases.size() - next_check);
        failed++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
