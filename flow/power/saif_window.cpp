// Bench main that counts switching activity up to a given time
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? match : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "");

    // Count from time zero up to the end time, given in ns as the bench
    // prints it. A second trace file in the same run would miss changes,
    // because the model's change flags are shared by all its trace files,
    // so a window is the difference of two runs.
    const std::string file = plusarg(*context, "power_saif");
    const std::string until = plusarg(*context, "power_until_ns");
    if (file.empty() != until.empty()) {
        std::fprintf(stderr, "POWER ERROR: +power_saif and +power_until_ns go together\n");
        return 2;
    }
    const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t end = until.empty() ? 0 : std::llround(std::atof(until.c_str()) * steps_per_ns);
    VerilatedSaifC saif;
    bool counting = !file.empty();
    if (counting) {
        bench->trace(&saif, 99);
        saif.open(file.c_str());
    }

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (counting) saif.dump(now);
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();

        // Close at the end time, which may fall between two events
        if (counting && next > end) {
            if (now < end) saif.dump(end);
            saif.close();
            counting = false;
            std::printf("POWER saif %s closed at %s ns\n", file.c_str(), until.c_str());
        }
        context->time(next);
    }

    bench->final();
    context->statsPrintSummary();
    if (counting) {
        std::fprintf(stderr, "POWER ERROR: the run ended at %llu steps, before %s ns\n",
                     static_cast<unsigned long long>(context->time()), until.c_str());
        return 1;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "POWER ERROR: the bench stopped without $finish\n");
        return 1;
    }
    return 0;
}
