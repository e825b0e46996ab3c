// ----------------------------------------------------------------------------
// harness_main.cpp  Verilator main loop of the top-level testbench
// ----------------------------------------------------------------------------
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vtb_harness.h"
#include "verilated.h"
#include "verilated_vpi.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "../bench/bench.h"

using namespace tb;

// One word of a memory or a variable below the harness, through VPI, so that
// a memory the build does not make public fails the injection, not the build
static bool harness_word(const std::string& path, int index, uint64_t& value, bool write)
{
    std::string full = "TOP.tb_harness." + path;
    vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
    if (handle && index >= 0)
        handle = vpi_handle_by_index(handle, index);
    if (!handle)
        return false;
    int size = vpi_get(vpiSize, handle);
    if (size <= 0 || size > 64)
        return false;
    s_vpi_value v;
    v.format = vpiVectorVal;
    if (!write) {
        vpi_get_value(handle, &v);
        value = v.value.vector[0].aval;
        if (size > 32)
            value |= uint64_t(v.value.vector[1].aval) << 32;
        return true;
    }
    s_vpi_vecval words[2] = {{PLI_UINT32(value), 0}, {PLI_UINT32(value >> 32), 0}};
    v.value.vector = words;
    vpi_put_value(handle, &v, nullptr, vpiNoDelay);
    return true;
}

int main(int argc, char** argv)
{
    std::string path, report_path, coverage_path = "coverage.dat";
    double wall_limit_s = 1e9;
    Bench bench;
    bench.memory = harness_word;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() { return i + 1 < argc ? std::string(argv[++i]) : std::string(); };
        if (arg == "--case")
            path = value();
        else if (arg == "--report")
            report_path = value();
        else if (arg == "--coverage")
            coverage_path = value();
        else if (arg == "--seed" || arg == "--inject" || arg == "--limit" || arg == "--skew")
            bench.set_option(arg.substr(2), value());
        else if (arg == "--wall")
            wall_limit_s = atof(value().c_str());
        else if (arg == "--verbose")
            bench.verbose = true;
        else if (arg[0] != '+') {
            fprintf(stderr, "usage: %s --case FILE [--report FILE] [--seed N] [--inject write|completion|completion-twice|counter] "
                            "[--skew TIME] [--limit TIME] [--wall SECONDS] [--coverage FILE]\n", argv[0]);
            return 2;
        }
    }
    std::string error;
    if (path.empty() || !bench.load(path, error)) {
        fprintf(stderr, "%s\n", path.empty() ? "no test case given" : error.c_str());
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<Vtb_harness>(context.get());

    // Simulation ticks are the finest time precision in the design
    double ps_per_tick = std::pow(10.0, double(context->timeprecision()) + 12.0);
    auto started = std::chrono::steady_clock::now();
    uint64_t evaluations = 0;

    bench.step(0);
    top->eval();
    bool timed_out = false;
    while (!bench.finished() && !context->gotFinish()) {
        double bench_next = bench.next_time();
        uint64_t bench_tick = uint64_t(std::ceil(bench_next / ps_per_tick - 1e-6));
        uint64_t tick = bench_tick;
        if (top->eventsPending() && top->nextTimeSlot() < tick)
            tick = top->nextTimeSlot();
        if (tick < context->time())
            tick = context->time();
        context->time(tick);
        double now = double(tick) * ps_per_tick;
        if (tick >= bench_tick)
            bench.step(bench_next);

        const InputPins& in = bench.pins();
        top->ref_clk       = in.ref_clk;
        top->board_reset_n = in.board_reset_n;
        top->fab0_rx_clk   = in.fab_rx_clk[0];
        top->fab0_rx_data  = in.fab_rx_data[0];
        top->fab1_rx_clk   = in.fab_rx_clk[1];
        top->fab1_rx_data  = in.fab_rx_data[1];
        top->host_rx_clk   = in.host_rx_clk;
        top->host_rx_data  = in.host_rx_data;
        top->eval();
        evaluations++;

        OutputPins out;
        out.fab_tx_clk[0]  = top->fab0_tx_clk;
        out.fab_tx_data[0] = top->fab0_tx_data;
        out.fab_tx_clk[1]  = top->fab1_tx_clk;
        out.fab_tx_data[1] = top->fab1_tx_data;
        out.host_tx_clk    = top->host_tx_clk;
        out.host_tx_data   = top->host_tx_data;
        out.domain_resets  = top->domain_resets;
        bench.observe(now, out);

        if ((evaluations & 0xFFFFF) == 0) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
            if (bench.verbose)
                fprintf(stderr, "%.1f us simulated in %.0f s\n", now / 1e6, wall);
            if (wall > wall_limit_s) {
                timed_out = true;
                break;
            }
        }
    }
    top->final();

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    FILE* out = report_path.empty() ? stdout : fopen(report_path.c_str(), "w");
    if (!out)
        out = stdout;
    if (timed_out)
        fprintf(out, "failure         wall-clock limit of %.0f s reached\n", wall_limit_s);
    if (context->gotFinish() && !bench.finished())
        fprintf(out, "failure         the design called $finish\n");
    fprintf(out, "sram            %u writes, %u reads, %u reads of never-written words\n", top->sram_writes,
            top->sram_reads, top->sram_unwritten_reads);
    fprintf(out, "speed           %.1f us simulated in %.1f s wall, %llu evaluations\n", bench.now() / 1e6, wall,
            (unsigned long long)evaluations);
    int result = bench.report(out);
    if (timed_out || !bench.finished())
        result = 1;
    if (out != stdout) {
        fclose(out);
        FILE* copy = fopen(report_path.c_str(), "r");
        char line[512];
        while (copy && fgets(line, sizeof line, copy))
            if (!strncmp(line, "PASS", 4) || !strncmp(line, "FAIL", 4) || !strncmp(line, "failure", 7) ||
                !strncmp(line, "checks", 6) || !strncmp(line, "speed", 5))
                fputs(line, stdout);
        if (copy)
            fclose(copy);
    }
#if VM_COVERAGE
    context->coveragep()->write(coverage_path.c_str());
#endif
    return result;
}
