// ============================================================================
// power_harness.cpp    Netlist run with activity over the power window
// ============================================================================

#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_harness.h"
#include "Vpower_harness__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool marks[2] = {false, false};

void power_mark(int which) {
    marks[which & 1] = true;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vpower_harness>(context.get());

    const char* match = context->commandArgsPlusMatch("activity=");
    const std::string prefix = match[0] ? std::string(match).substr(std::string("+activity=").size()) : "";

    // A file opened in mid-run counts the time before its opening as zeros
    // and one toggle at the opening. Both files open at the window's start,
    // the first closes at once, and their difference is the window.
    VerilatedSaifC at_start;
    VerilatedSaifC to_end;
    bool opened = false;
    if (!prefix.empty()) {
        model->trace(&at_start, 99);
        model->trace(&to_end, 99);
    }

    while (!context->gotFinish()) {
        model->eval();
        if (!prefix.empty() && marks[0] && !opened) {
            at_start.open((prefix + ".start.saif").c_str());
            to_end.open((prefix + ".end.saif").c_str());
            at_start.dump(context->time());
            at_start.close();
            opened = true;
            std::printf("power window from %llu ps\n", static_cast<unsigned long long>(context->time()));
        }
        if (to_end.isOpen()) {
            to_end.dump(context->time());
        }
        if (marks[1] && to_end.isOpen()) {
            to_end.close();
            std::printf("power window to %llu ps\n", static_cast<unsigned long long>(context->time()));
        }
        if (!model->eventsPending()) {
            break;
        }
        context->time(model->nextTimeSlot());
    }
    model->final();

    if (!prefix.empty() && (!opened || to_end.isOpen() || !marks[1])) {
        std::printf("power window not reached\n");
        return 1;
    }
    return 0;
}
