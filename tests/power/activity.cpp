#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

static bool fail(const std::string& message) {
    std::fprintf(stderr, "ACTIVITY ERROR %s\n", message.c_str());
    return false;
}

// The trace counts the first dump as a rise of every bit that is high, so
// the same dump taken alone at the window's start is subtracted line by
// line. Both files list the same nets in the same order.
static bool merge(const std::string& window, const std::string& start, const std::string& result) {
    std::ifstream window_file(window), start_file(start);
    std::ofstream result_file(result);
    std::string line, start_line;
    uint64_t nets = 0;
    if (!window_file || !start_file || !result_file)
        return fail("cannot open " + window + ", " + start + " or " + result);
    while (std::getline(window_file, line)) {
        if (!std::getline(start_file, start_line))
            return fail(start + " ends early");
        if (line.rfind("(DURATION ", 0) == 0) {
            result_file << line << '\n';
            continue;
        }
        const size_t count_at = line.rfind("(TC ");
        const size_t start_at = start_line.rfind("(TC ");
        if ((count_at == std::string::npos) != (start_at == std::string::npos)
            || line.compare(0, line.find(" (T0 "), start_line, 0, start_line.find(" (T0 ")) != 0)
            return fail("the two traces differ at " + line);
        if (count_at != std::string::npos) {
            const uint64_t count = std::strtoull(line.c_str() + count_at + 4, nullptr, 10);
            const uint64_t high = std::strtoull(start_line.c_str() + start_at + 4, nullptr, 10);
            if (high > 1 || high > count)
                return fail("start value " + std::to_string(high) + " for " + line);
            line = line.substr(0, count_at + 4) + std::to_string(count - high) + "))";
            nets++;
        }

        // Instance names keep the brackets of the netlist, which SAIF escapes.
        const size_t instance_at = line.find("(INSTANCE ");
        if (instance_at != std::string::npos) {
            std::string name;
            for (const char c : line.substr(instance_at + 10)) {
                if (c == '[' || c == ']')
                    name += '\\';
                name += c;
            }
            line = line.substr(0, instance_at + 10) + name;
        }
        result_file << line << '\n';
    }
    if (std::getline(start_file, start_line))
        return fail(window + " ends early");
    result_file.close();
    std::printf("ACTIVITY %" PRIu64 " bits in %s\n", nets, result.c_str());
    return static_cast<bool>(result_file);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    // WINDOW
    const std::string file = plusarg(context.get(), "saif");
    const std::string from_text = plusarg(context.get(), "saif_from_ns");
    const std::string to_text = plusarg(context.get(), "saif_to_ns");
    if (file.empty() || from_text.empty() || to_text.empty()) {
        fail("give +saif=FILE +saif_from_ns=N +saif_to_ns=N");
        return 2;
    }
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text.c_str()) * per_ns + 0.5);
    const uint64_t to = static_cast<uint64_t>(std::atof(to_text.c_str()) * per_ns + 0.5);
    if (to <= from) {
        fail("the window ends before it starts");
        return 2;
    }
    std::remove(file.c_str());

    // SIMULATION
    // A trace opened before the first time step past the window's start
    // sees the values at the start. The trace is closed before the first
    // time step past the end, so its last dump repeats the values there.
    std::unique_ptr<VerilatedSaifC> trace;
    int state = 0;
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (state == 0 && now > from) {
            VerilatedSaifC start;
            top->trace(&start, 99);
            start.open((file + ".start").c_str());
            start.dump(static_cast<uint64_t>(0));
            start.close();
            trace.reset(new VerilatedSaifC);
            top->trace(trace.get(), 99);
            trace->open((file + ".window").c_str());
            trace->dump(static_cast<uint64_t>(0));
            state = 1;
        }
        if (state == 1 && now > to) {
            trace->dump(to - from);
            trace->close();
            state = 2;
        }
        top->eval();
        if (state == 1)
            trace->dump(now - from);
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    context->statsPrintSummary();

    // RESULT
    bool done = state == 2;
    if (!done)
        fail("the run ended at " + std::to_string(context->time() / per_ns) + " ns, inside or before the window");
    else
        done = merge(file + ".window", file + ".start", file);
    std::remove((file + ".window").c_str());
    std::remove((file + ".start").c_str());
    if (!done)
        std::remove(file.c_str());
    else
        std::printf("ACTIVITY window %s to %s ns\n", from_text.c_str(), to_text.c_str());
    return done ? 0 : 1;
}
