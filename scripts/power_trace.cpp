#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "Vrideau_sched_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.empty()) {
        std::fprintf(stderr, "power trace: +%s is missing\n", name.c_str());
        std::exit(2);
    }
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vrideau_sched_tb> bench{new Vrideau_sched_tb{context.get()}};

    // WINDOWS
    // +trace_windows=START:END,START:END in ps, in order
    std::vector<std::pair<uint64_t, uint64_t>> windows;
    std::stringstream list(plusarg(context.get(), "trace_windows"));
    std::string item;
    while (std::getline(list, item, ',')) {
        const size_t colon = item.find(':');
        if (colon == std::string::npos) {
            std::fprintf(stderr, "power trace: window %s has no end\n", item.c_str());
            return 2;
        }
        windows.emplace_back(std::stoull(item.substr(0, colon)), std::stoull(item.substr(colon + 1)));
    }

    // Only the signals of the scope itself are written, not the ports of every cell below it, unless
    // +trace_levels asks for more. The scope starts at TOP, above the bench.
    const std::string levels = context->commandArgsPlusMatch("trace_levels");
    VerilatedVcdC trace;
    bench->trace(&trace, 99);
    trace.dumpvars(levels.empty() ? 1 : std::stoi(levels.substr(14)), plusarg(context.get(), "trace_scope"));
    const std::string file = plusarg(context.get(), "trace_file");

    // SIMULATION
    // A window ends with a dump at its own end time, before the step after it is evaluated.
    size_t window = 0;
    bool dumping = false;
    uint64_t dumped = 0;
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        while (window < windows.size() && now > windows[window].second) {
            if (dumping && windows[window].second > dumped) trace.dump(windows[window].second);
            dumping = false;
            ++window;
        }
        bench->eval();
        if (window < windows.size() && now >= windows[window].first) {
            if (!trace.isOpen()) trace.open(file.c_str());
            trace.dump(now);
            dumped = now;
            dumping = true;
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    if (trace.isOpen()) trace.close();
    if (window < windows.size()) {
        std::fprintf(stderr, "power trace: the run ended before the end of window %zu\n", window + 1);
        return 1;
    }
    return 0;
}
