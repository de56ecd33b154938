// Unit test of lc_cholesky against the refit model's expected results

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vlc_cholesky.h"
#include "verilated.h"

namespace {

const int latency_limit = 2000;

struct Case {
    uint16_t values[16];
    bool reject;
    uint32_t words[12];
};

class Bench {
public:
    explicit Bench(VerilatedContext* context) : core(new Vlc_cholesky(context)) {
        core->clk = 0;
        core->rst_n = 0;
        core->start = 0;
        core->eval();
    }

    ~Bench() { core->final(); }

    void tick() {
        core->clk = 0;
        core->eval();
        core->clk = 1;
        core->eval();
        ++cycle;
    }

    void load(const Case& test) {
        for (int word = 0; word < 8; ++word) {
            core->target[word] = uint32_t(test.values[2 * word]) |
                                 uint32_t(test.values[2 * word + 1]) << 16;
        }
    }

    void scramble(uint32_t pattern) {
        for (int word = 0; word < 8; ++word) {
            core->target[word] = pattern * (word + 1) ^ 0x5A5A5A5Au;
        }
    }

    bool matches(const Case& test) const {
        if (bool(core->reject) != test.reject) {
            return false;
        }
        for (int word = 0; word < 12; ++word) {
            if (core->factor[word] != test.words[word]) {
                return false;
            }
        }
        return true;
    }

    void report(const Case& test, const std::string& name) const {
        std::printf("FAIL %s: reject %d, expected %d\n", name.c_str(), int(core->reject),
                    int(test.reject));
        for (int word = 0; word < 12; ++word) {
            std::printf("  word %2d %08x expected %08x\n", word, core->factor[word],
                        test.words[word]);
        }
    }

    // Starts the case in this cycle and runs to done; a start while busy must be ignored
    int run(const Case& test, const std::string& name, bool interrupt) {
        load(test);
        core->start = 1;
        tick();
        core->start = 0;
        int latency = 1;
        while (!core->done && latency < latency_limit) {
            if (!core->busy) {
                std::printf("FAIL %s: busy low before done\n", name.c_str());
                return -1;
            }
            if (interrupt && latency == 40) {
                scramble(uint32_t(latency));
                core->start = 1;
            }
            tick();
            core->start = 0;
            load(test);
            ++latency;
        }
        if (!core->done) {
            std::printf("FAIL %s: no done within %d cycles\n", name.c_str(), latency_limit);
            return -1;
        }
        if (core->busy) {
            std::printf("FAIL %s: busy with done\n", name.c_str());
            return -1;
        }
        if (!matches(test)) {
            report(test, name);
            return -1;
        }
        return latency;
    }

    std::unique_ptr<Vlc_cholesky> core;
    uint64_t cycle = 0;
};

bool read_expected(const char* path, std::vector<Case>& cases) {
    std::ifstream file(path);
    if (!file) {
        std::printf("cannot read %s\n", path);
        return false;
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream fields(line);
        Case test;
        unsigned value;
        for (int index = 0; index < 16; ++index) {
            if (!(fields >> std::hex >> value)) {
                std::printf("bad line in %s: %s\n", path, line.c_str());
                return false;
            }
            test.values[index] = uint16_t(value);
        }
        fields >> std::hex >> value;
        test.reject = value != 0;
        for (int word = 0; word < 12; ++word) {
            if (!(fields >> std::hex >> test.words[word])) {
                std::printf("bad line in %s: %s\n", path, line.c_str());
                return false;
            }
        }
        cases.push_back(test);
    }
    return !cases.empty();
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::printf("usage: %s EXPECTED\n", argv[0]);
        return 2;
    }
    std::vector<Case> cases;
    if (!read_expected(argv[1], cases)) {
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    auto context = std::make_unique<VerilatedContext>();
    Bench bench(context.get());
    int passed = 0;
    int failed = 0;
    int shortest = latency_limit;
    int longest = 0;

    // Reset
    bench.tick();
    bench.tick();
    bench.core->rst_n = 1;
    bench.tick();
    if (bench.core->busy || bench.core->done || bench.core->reject) {
        std::printf("FAIL outputs after reset\n");
        ++failed;
    }

    for (size_t number = 0; number < cases.size(); ++number) {
        const Case& test = cases[number];
        std::string name = "case " + std::to_string(number + 1);
        bool good = true;

        // Every 50th case is cut short by a reset, then started in the first cycle after it
        if (number % 50 == 17) {
            bench.load(test);
            bench.core->start = 1;
            bench.tick();
            bench.core->start = 0;
            for (int wait = 0; wait < 100; ++wait) {
                bench.tick();
            }
            bench.core->rst_n = 0;
            bench.tick();
            if (bench.core->busy || bench.core->done) {
                std::printf("FAIL %s: busy or done in reset\n", name.c_str());
                good = false;
            }
            bench.core->rst_n = 1;
        }

        int latency = bench.run(test, name, number % 7 == 3);

        // Every 11th case starts again in its own done cycle
        if (latency > 0 && number % 11 == 5) {
            latency = bench.run(test, name + " again", false);
        }

        if (latency < 0) {
            good = false;
        } else {
            shortest = latency < shortest ? latency : shortest;
            longest = latency > longest ? latency : longest;

            // Results hold until the next start, and done is one cycle long
            bench.scramble(uint32_t(number) + 1);
            bench.tick();
            bench.tick();
            if (bench.core->done || bench.core->busy || !bench.matches(test)) {
                std::printf("FAIL %s: results did not hold after done\n", name.c_str());
                good = false;
            }
        }

        if (good) {
            ++passed;
        } else {
            ++failed;
        }
    }

    std::printf("latency %d to %d cycles from start to done\n", shortest, longest);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
