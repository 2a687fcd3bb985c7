// ------------------------------------------------------------------
// workload_activity.cpp  bench run with SAIF over a time window
// ------------------------------------------------------------------
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <limits>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? match : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // The bench's top scope is the first level of the SAIF
    const std::string saif_file = plusarg(*context, "saif");
    context->traceEverOn(!saif_file.empty());
    auto bench = std::make_unique<Vbench>(context.get(), "");

    // Window in ticks of the time precision, which the model sets
    const std::string from_ns = plusarg(*context, "saif_from_ns");
    const std::string to_ns = plusarg(*context, "saif_to_ns");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = from_ns.empty() ? 0 : std::llround(std::stod(from_ns) * ticks_per_ns);
    const uint64_t to = to_ns.empty() ? std::numeric_limits<uint64_t>::max()
                                      : std::llround(std::stod(to_ns) * ticks_per_ns);
    if (to <= from) {
        std::printf("FAIL  workload_activity  window %s to %s ns is empty\n", from_ns.c_str(), to_ns.c_str());
        return 1;
    }

    // Only the scope that +saif_scope names is traced (the design's instance
    // in the bench), since the bench's own signals only lengthen the file
    VerilatedSaifC saif;
    const std::string scope = plusarg(*context, "saif_scope");
    if (!scope.empty()) saif.dumpvars(99, scope);
    if (!saif_file.empty()) bench->trace(&saif, 99);
    bool tracing = false;
    bool traced = saif_file.empty();
    uint64_t dumped = 0;

    // SAIF times are counted from the window start, so that the file's
    // DURATION is the window's length. One dump follows each time slot, so a
    // value that changes and returns within one instant makes no transition.
    auto dump = [&](uint64_t time) {
        saif.dump(time - from);
        dumped = time;
    };
    auto open_window = [&]() {
        saif.open(saif_file.c_str());
        dump(from);
        tracing = true;
    };
    auto close_window = [&](uint64_t end) {
        if (end > dumped) dump(end);
        saif.close();
        tracing = false;
        traced = true;
    };

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!traced && now >= from && now <= to) {
            if (!tracing) open_window();
            else dump(now);
        }
        if (tracing && now >= to) close_window(to);
        if (!bench->eventsPending()) break;

        // Values hold until the next time slot, which may lie past a bound
        const uint64_t next = bench->nextTimeSlot();
        if (!traced && !tracing && now < from && next > from) open_window();
        if (tracing && next > to) close_window(to);
        context->time(next);
    }
    bench->final();

    if (tracing && to == std::numeric_limits<uint64_t>::max()) close_window(context->time());
    if (!traced) {
        std::printf("FAIL  workload_activity  the run ended at %.3f ns, before the window %s to %s ns closed\n",
                    context->time() / ticks_per_ns, from_ns.c_str(), to_ns.empty() ? "end" : to_ns.c_str());
        return 1;
    }
    return 0;
}
