// =============================================================================
// measure_power.cpp : bench run that records activity for power
// =============================================================================

#include <cstdio>
#include <memory>
#include <string>

#include "Vdsb_tb.h"
#include "Vdsb_tb__Dpi.h"
#include "Vdsb_tb___024root.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Slots running, as the window probe last reported them
static int running_slots = 0;

void power_window_running(int slots) {
    running_slots = slots;
}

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

    // Without +window_slots=N the file opens at the first chip beat out of
    // reset and closes at the end of the run. With it, the file covers the
    // first stretch in which at least N slots run, from the rising edge that
    // starts the last of them to the edge that stops the first.
    const std::string slots_match = context->commandArgsPlusMatch("window_slots=");
    const int window_slots = slots_match.empty() ? 0 : std::stoi(slots_match.substr(14));

    const auto trace = std::make_unique<VerilatedVcdC>();
    bench->trace(trace.get(), 99);
    const Vdsb_tb___024root* root = bench->rootp;
    uint64_t start = 0;
    uint64_t end = 0;
    uint64_t edges = 0;
    uint64_t start_edge = 0;
    uint64_t end_edge = 0;
    int stretches = 0;
    bool clock = false;
    bool was_running = false;
    bool recorded = false;

    while (!context->gotFinish()) {
        bench->eval();

        // Rising edge count, the bench's cycle number
        if (root->dsb_tb__DOT__clk && !clock) {
            edges++;
        }
        clock = root->dsb_tb__DOT__clk;

        // Window
        bool opening;
        bool closing;
        if (window_slots > 0) {
            const bool running = running_slots >= window_slots;
            opening = running && !was_running;
            closing = !running && was_running && trace->isOpen();
            if (opening) {
                stretches++;
            }
            was_running = running;
        } else {
            opening = !trace->isOpen() && root->dsb_tb__DOT__rst_n && root->dsb_tb__DOT__s_axis_tvalid
                      && root->dsb_tb__DOT__s_axis_tuser == 0;
            closing = false;
        }
        if (opening && !recorded) {
            start = context->time();
            start_edge = edges;
            trace->open(file.substr(5).c_str());
        }
        if (trace->isOpen()) {
            trace->dump(context->time());
        }
        if (closing) {
            end = context->time();
            end_edge = edges;
            trace->close();
            recorded = true;
        }
        if (trace->isOpen()) {
            recorded = true;
        }

        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (!recorded) {
        if (window_slots > 0) {
            VL_PRINTF("measure_power: no cycle with %d slots running, nothing recorded\n", window_slots);
        } else {
            VL_PRINTF("measure_power: no chip beat, nothing recorded\n");
        }
        return 1;
    }
    const bool to_end = trace->isOpen();
    if (to_end) {
        end = context->time();
        end_edge = edges;
        trace->close();
    }
    VL_PRINTF("measure_power: window from %llu to %llu ps\n",
              static_cast<unsigned long long>(start),
              static_cast<unsigned long long>(end));
    if (window_slots > 0) {
        VL_PRINTF("measure_power: running window of %d slots from cycle %llu to cycle %llu, "
                  "%llu of %llu cycles, %d stretches%s\n",
                  window_slots,
                  static_cast<unsigned long long>(start_edge),
                  static_cast<unsigned long long>(end_edge),
                  static_cast<unsigned long long>(end_edge - start_edge),
                  static_cast<unsigned long long>(edges), stretches, to_end ? ", open at the end" : "");
    }
    return context->gotFinish() ? 0 : 1;
}
