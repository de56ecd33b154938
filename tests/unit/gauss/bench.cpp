// Drives the generator bench from a vector file and compares every output
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>

#include "Vgauss_bench.h"
#include "verilated.h"

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
        return 2;
    }
    std::ifstream vectors(argv[1]);
    if (!vectors) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }

    Vgauss_bench bench;
    bench.clk = 0;
    bench.eval();

    const char* names[4] = {"first I", "first Q", "second I", "second Q"};
    long passed = 0;
    long failed = 0;
    long cycle = 0;
    std::string line;
    while (std::getline(vectors, line)) {
        if (line.empty() || line[0] == '#') {
            continue;
        }
        std::istringstream fields(line);
        unsigned first[5];
        unsigned second[5];
        std::string expected[4];
        fields >> std::hex;
        for (unsigned& value : first) {
            fields >> value;
        }
        for (unsigned& value : second) {
            fields >> value;
        }
        for (std::string& value : expected) {
            fields >> value;
        }
        if (!fields) {
            std::fprintf(stderr, "malformed vector at cycle %ld\n", cycle);
            return 2;
        }

        // Inputs of this cycle, then the outputs it shows
        bench.first_rst_n = first[0];
        bench.first_reseed = first[1];
        bench.first_seed = first[2];
        bench.first_slice_id = first[3];
        bench.first_block_id = first[4];
        bench.second_rst_n = second[0];
        bench.second_reseed = second[1];
        bench.second_seed = second[2];
        bench.second_slice_id = second[3];
        bench.second_block_id = second[4];
        bench.eval();
        unsigned actual[4] = {bench.first_gauss_i, bench.first_gauss_q, bench.second_gauss_i, bench.second_gauss_q};
        for (int k = 0; k < 4; k++) {
            if (expected[k] == "x") {
                continue;
            }
            unsigned value = std::stoul(expected[k], nullptr, 16);
            if (actual[k] == value) {
                passed++;
            } else {
                failed++;
                if (failed <= 10) {
                    std::printf("cycle %ld, %s: got %03x, expected %03x\n", cycle, names[k], actual[k], value);
                }
            }
        }

        bench.clk = 1;
        bench.eval();
        bench.clk = 0;
        bench.eval();
        cycle++;
    }

    if (passed + failed == 0) {
        std::printf("no output was compared\n");
        failed = 1;
    }
    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
