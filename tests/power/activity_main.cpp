#include <memory>
#include <string>

#include "Vretime_power_tb.h"
#include "Vretime_power_tb__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {
enum class Request { none, open, close };
Request request = Request::none;
std::string saif_name;
}  // namespace

void activity_window(const char* file_name) {
    saif_name = file_name;
    request = saif_name.empty() ? Request::close : Request::open;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vretime_power_tb>(context.get());

    // the window's trace counts time from its own start, because the SAIF
    // duration is the last dump time and not the time the file was open
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t start = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (request == Request::open && !saif) {
            saif = std::make_unique<VerilatedSaifC>();
            top->trace(saif.get(), 99);
            saif->open(saif_name.c_str());
            start = context->time();
        }
        if (saif) saif->dump(context->time() - start);
        if (request == Request::close && saif) {
            saif->close();
            saif.reset();
        }
        request = Request::none;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (saif) saif->close();
    return context->gotError() ? 1 : 0;
}
