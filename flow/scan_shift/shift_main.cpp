// Scan shift harness

#include <cstdio>
#include <memory>

#include "Vshift_top.h"
#include "verilated.h"

int main(int argc, char **argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS RESPONSE [+verilator+...]\n", argv[0]);
        return 2;
    }
    std::FILE *stimulus = std::fopen(argv[1], "r");
    std::FILE *response = std::fopen(argv[2], "w");
    if (!stimulus || !response) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vshift_top>(context.get());

    top->clk = 0;
    top->eval();

    // Apply one scan_in word per cycle and record scan_out before the rising edge
    unsigned word;
    while (std::fscanf(stimulus, "%x", &word) == 1) {
        top->scan_in = word;
        top->eval();
        std::fprintf(response, "%02x\n", static_cast<unsigned>(top->scan_out));
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }

    top->final();
    std::fclose(stimulus);
    return std::fclose(response) == 0 ? 0 : 1;
}
