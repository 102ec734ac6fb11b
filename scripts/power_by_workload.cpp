// Simulator main for the power runs: SAIF from time 0 up to one window mark

#include "Vmci_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <map>
#include <memory>
#include <string>
#include <unistd.h>

// Window marks
// The testbench prints FIGURE TEST_start_ns and TEST_end_ns. Its output is
// routed through a stream of our own so that the marks are seen in the time
// step that prints them.
static std::string test_name = "workload";
static std::string pending;
static int start_marks = 0;
static int end_marks = 0;
static bool start_seen_now = false;
static bool end_seen_now = false;

static ssize_t write_output(void*, const char* data, size_t size) {
  ssize_t written = write(STDOUT_FILENO, data, size);
  pending.append(data, size);
  size_t newline;
  while ((newline = pending.find('\n')) != std::string::npos) {
    const std::string line = pending.substr(0, newline);
    pending.erase(0, newline + 1);
    if (line.rfind("FIGURE " + test_name + "_start_ns ", 0) == 0) {
      start_marks++;
      start_seen_now = true;
    }
    if (line.rfind("FIGURE " + test_name + "_end_ns ", 0) == 0) {
      end_marks++;
      end_seen_now = true;
    }
  }
  return written;
}

// RAM enables inside the window
static bool in_window = false;
static std::map<std::string, long long> enables;

extern "C" void ram_register(const char* path) { enables[path] += 0; }

extern "C" void ram_enabled(const char* path) {
  if (in_window) enables[path]++;
}

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  cookie_io_functions_t functions = {nullptr, write_output, nullptr, nullptr};
  stdout = fopencookie(nullptr, "w", functions);
  setvbuf(stdout, nullptr, _IOLBF, 0);

  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  if (!plusarg(context.get(), "test").empty()) test_name = plusarg(context.get(), "test");
  const std::string saif_file = plusarg(context.get(), "saif");
  const std::string until = plusarg(context.get(), "until");
  const std::string enables_file = plusarg(context.get(), "enables");
  if (saif_file.empty() || (until != "start" && until != "end")) {
    std::fprintf(stderr, "usage: +test=RUN +saif=FILE +until=start|end [+enables=FILE]\n");
    return 2;
  }

  const std::unique_ptr<Vmci_tb> top{new Vmci_tb{context.get()}};
  VerilatedSaifC saif;
  top->trace(&saif, 99);
  saif.open(saif_file.c_str());

  // Main loop
  // The SAIF writer has no window of its own and counts from its opening,
  // so one run ends at the start mark and another at the end mark, and the
  // window is their difference.
  while (!context->gotFinish()) {
    top->eval();
    fflush(stdout);
    if (saif.isOpen()) saif.dump(context->time());
    if (start_seen_now) in_window = true;
    if (end_seen_now) in_window = false;
    if ((until == "start" && start_seen_now) || (until == "end" && end_seen_now)) {
      if (saif.isOpen()) saif.close();
      if (until == "start") break;
    }
    start_seen_now = false;
    end_seen_now = false;
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  fflush(stdout);

  const bool window_found = start_marks == 1 && (until == "start" || end_marks == 1);
  if (!window_found || saif.isOpen()) {
    std::fprintf(stderr, "ERROR run %s printed %d start and %d end marks, expected one of each\n",
                 test_name.c_str(), start_marks, end_marks);
    saif.close();
    unlink(saif_file.c_str());
    return 1;
  }

  if (!enables_file.empty()) {
    FILE* out = std::fopen(enables_file.c_str(), "w");
    if (!out) return 1;
    for (const auto& item : enables) std::fprintf(out, "%s\t%lld\n", item.first.c_str(), item.second);
    std::fclose(out);
  }
  return 0;
}
