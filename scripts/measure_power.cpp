// =============================================================================
// measure_power.cpp : bench run that records one scope's activity
// =============================================================================

#include <memory>
#include <string>

#include "Vdsb_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vdsb_tb>(context.get());

    const char* file = context->commandArgsPlusMatch("vcd=");
    if (!*file) {
        VL_PRINTF("measure_power: +vcd=FILE is required\n");
        return 1;
    }

    const auto trace = std::make_unique<VerilatedVcdC>();
    bench->trace(trace.get(), 99);
    trace->open(std::string(file).substr(5).c_str());

    while (!context->gotFinish()) {
        bench->eval();
        trace->dump(context->time());
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    trace->close();
    return context->gotFinish() ? 0 : 1;
}
