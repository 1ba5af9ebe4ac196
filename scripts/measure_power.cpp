// =============================================================================
// measure_power.cpp : bench run that records activity from the first chip
// =============================================================================

#include <cstdio>
#include <memory>
#include <string>

#include "Vdsb_tb.h"
#include "Vdsb_tb___024root.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vdsb_tb>(context.get());

    const std::string file = context->commandArgsPlusMatch("vcd=");
    if (file.size() <= 5) {
        VL_PRINTF("measure_power: +vcd=FILE is required\n");
        return 1;
    }

    // The file opens at the first chip beat out of reset, so that every
    // workload is measured over the same kind of window.
    const auto trace = std::make_unique<VerilatedVcdC>();
    bench->trace(trace.get(), 99);
    const Vdsb_tb___024root* root = bench->rootp;
    uint64_t start = 0;

    while (!context->gotFinish()) {
        bench->eval();
        if (!trace->isOpen() && root->dsb_tb__DOT__rst_n && root->dsb_tb__DOT__s_axis_tvalid
            && root->dsb_tb__DOT__s_axis_tuser == 0) {
            start = context->time();
            trace->open(file.substr(5).c_str());
        }
        if (trace->isOpen()) {
            trace->dump(context->time());
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (!trace->isOpen()) {
        VL_PRINTF("measure_power: no chip beat, nothing recorded\n");
        return 1;
    }
    VL_PRINTF("measure_power: window from %llu to %llu ps\n",
              static_cast<unsigned long long>(start),
              static_cast<unsigned long long>(context->time()));
    trace->close();
    return context->gotFinish() ? 0 : 1;
}
