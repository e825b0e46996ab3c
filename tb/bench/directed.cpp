// ----------------------------------------------------------------------------
// directed.cpp  Oversized packets, refused commands, aliases and histograms
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <memory>
#include <set>

#include "bench.h"
#include "registers.h"

namespace tb {

namespace {

constexpr uint16_t REG_HISTOGRAM_SHIFT = 0x6000;
constexpr double POST_GUARD_PS = 4e6;

constexpr uint16_t histogram_bin(int histogram, int bin)
{
    return uint16_t(0x6400 + 0x100 * histogram + 4 * bin);
}

// Time from a message's first packet at the pins to its completion at the
// pins beyond the core's own count. The fabric receive path and the host
// transmit path of a header and its first write together take at most the
// specification's 2 us header latency budget, and the completion also waits
// behind its message's writes in the host queue.
constexpr double PATH_BUDGET_PS = 2e6;

std::vector<uint64_t> number_list(const std::string& text)
{
    std::vector<uint64_t> list;
    size_t start = 0;
    while (start <= text.size()) {
        size_t comma = text.find(',', start);
        std::string item = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        if (!item.empty())
            list.push_back(strtoull(item.c_str(), nullptr, 0));
        if (comma == std::string::npos)
            break;
        start = comma + 1;
    }
    return list;
}

std::string bin_list(const std::vector<int>& bins)
{
    std::string text;
    for (size_t k = 0; k < bins.size(); k++) {
        size_t run = k;
        while (run + 1 < bins.size() && bins[run + 1] == bins[run] + 1)
            run++;
        if (!text.empty())
            text += ",";
        text += std::to_string(bins[k]);
        if (run > k)
            text += "-" + std::to_string(bins[run]);
        k = run;
    }
    return text;
}

}  // namespace

bool Bench::directed_command(const std::string& command)
{
    static const std::set<std::string> commands = {"send_oversized", "host_command", "alias", "histogram"};
    return commands.count(command) > 0;
}

bool Bench::execute_directed(Action& a)
{
    if (a.command == "send_oversized") {
        const std::string label = a.words.empty() ? "" : a.words[0];
        if (named_.count(label)) {
            const TrafficMessage& m = messages_[named_[label]];
            if (m.posted && (m.post_sent < 0 || now_ < m.post_sent + POST_GUARD_PS))
                return false;
        }
        send_oversized(a);
    } else if (a.command == "host_command") {
        send_refused_commands(a);
    } else if (a.command == "alias") {
        read_alias(a);
    } else {
        read_histogram(a);
    }
    return true;
}

// ============================================================================
// Packet with a payload above 256 bytes
// ============================================================================

// One packet of a message with payload_len and payload both of the given
// size, so that its body agrees with its header and only the payload rule of
// the specification, section 5.1, is broken
void Bench::send_oversized(Action& a)
{
    std::string where = "line " + std::to_string(a.line) + ": send_oversized";
    std::string label = a.words.empty() ? "" : a.words[0];
    if (!named_.count(label)) {
        fail(where + ": unknown message " + label);
        return;
    }
    int message = named_[label];
    const TrafficMessage& m = messages_[message];
    int index = int(number(a, "packet", 1));
    int payload = int(number(a, "payload", 257));
    if (index < 0 || index >= int(m.packets.size())) {
        fail(where + ": the message has no packet " + std::to_string(index));
        return;
    }
    if (payload < 257 || payload > 511) {
        fail(where + ": payload must be 257 to 511 bytes to fit payload_len");
        return;
    }

    SendItem item;
    item.packet = m.packets[index];
    item.packet.header.payload_len = uint16_t(payload);
    item.packet.payload = payload_for(message, 1000 + index, payload);
    item.earliest = now_;
    int port = int(number(a, "port", 0)) & 1;
    sender_[port].enqueue(item);

    int body = int(item.packet.body().size());
    directed_lines_.emplace_back("oversized", "fab" + std::to_string(port) + " id " + std::to_string(m.msg_id) +
                                                  " packet " + std::to_string(index) + ", payload_len " +
                                                  std::to_string(payload) + ", body " + std::to_string(body) +
                                                  " bytes in " + std::to_string((body + 4) / 5) + " data words");
    pass();
}

// ============================================================================
// Host receive commands with a reserved opcode
// ============================================================================

void Bench::send_refused_commands(Action& a)
{
    int opcode = int(number(a, "opcode", 7));
    int count = int(number(a, "count", 1));
    if (opcode < 7 || opcode > 15) {
        fail("line " + std::to_string(a.line) + ": host_command needs a reserved opcode, 7 to 15");
        return;
    }
    for (int k = 0; k < count; k++) {
        uint32_t word = (1u << 20) | (uint32_t(opcode) << 16) | uint32_t(0xA500 + k);
        host_.raw_command({word});
    }
    pass();
}

// ============================================================================
// Register read at an alias of a named register
// ============================================================================

// The named register is read first, then the address, and both must agree
// under the mask
void Bench::read_alias(Action& a)
{
    std::string where = "line " + std::to_string(a.line) + ": alias";
    uint16_t address = 0, original = 0;
    std::string text = a.words.empty() ? "" : a.words[0];
    std::string name = a.keys.count("of") ? a.keys["of"] : "";
    if (text.rfind("0x", 0) != 0 || !register_address(text, address) || !register_address(name, original)) {
        fail(where + ": alias 0xADDRESS of=NAME expected");
        return;
    }
    uint32_t mask = uint32_t(number(a, "mask", 0xFFFFFFFF));
    auto first = std::make_shared<uint32_t>(0);
    int line = a.line;
    host_.register_read(original, [first](uint32_t value, double) { *first = value; });
    host_.register_read(address, [this, first, mask, line, text, name](uint32_t value, double) {
        register_values_[text] = value;
        if ((value & mask) == (*first & mask)) {
            pass();
            return;
        }
        char message[200];
        snprintf(message, sizeof message, "line %d: %s read 0x%08x, %s read 0x%08x just before, mask 0x%08x", line,
                 text.c_str(), value, name.c_str(), *first, mask);
        fail(message);
    });
}

// ============================================================================
// Histogram bins
// ============================================================================

void Bench::read_histogram(Action& a)
{
    HistogramRead read;
    read.line = a.line;
    read.histogram = a.words.empty() ? -1 : int(strtol(a.words[0].c_str(), nullptr, 0));
    if (read.histogram < 0 || read.histogram > 3 || !a.keys.count("bins")) {
        fail("line " + std::to_string(a.line) + ": histogram 0-3 bins=LIST expected");
        return;
    }
    read.bins = parse_list(a.keys["bins"], 64);
    std::sort(read.bins.begin(), read.bins.end());
    read.bins.erase(std::unique(read.bins.begin(), read.bins.end()), read.bins.end());
    if (a.keys.count("expect"))
        read.expected = number_list(a.keys["expect"]);
    read.latency = std::find(a.words.begin(), a.words.end(), "latency") != a.words.end();
    read.resolution_cycles = real(a, "resolution", 1);
    if (!read.expected.empty() && read.expected.size() != read.bins.size()) {
        fail("line " + std::to_string(a.line) + ": histogram needs one expected count per bin read");
        return;
    }
    for (int bin : read.bins)
        if (bin < 0 || bin > 63) {
            fail("line " + std::to_string(a.line) + ": histogram bins are 0 to 63");
            return;
        }

    int index = int(histogram_reads_.size());
    histogram_reads_.push_back(read);
    host_.register_read(REG_HISTOGRAM_SHIFT, [this, index](uint32_t value, double) {
        HistogramRead& r = histogram_reads_[index];
        r.shift = int(r.histogram == 2 ? (value >> 8) & 31 : value & 31);
    });
    for (int bin : read.bins)
        host_.register_read(histogram_bin(read.histogram, bin), [this, index, bin](uint32_t value, double) {
            histogram_reads_[index].values[bin] = value;
        });
}

// Every completed message gives one sample. Histogram 0's samples are
// matched to the messages, each within the bins that its time from first
// packet to completion at the pins allows.
void Bench::check_histograms()
{
    struct Allowed {
        int low, high, record;
    };
    for (HistogramRead& read : histogram_reads_) {
        std::string where = "histogram " + std::to_string(read.histogram) + " (line " + std::to_string(read.line) + ")";
        if (read.shift < 0 || read.values.size() != read.bins.size()) {
            fail(where + ": " + std::to_string(read.values.size()) + " of " + std::to_string(read.bins.size()) +
                 " bins read, HISTOGRAM_SHIFT " + (read.shift < 0 ? "not read" : "read"));
            continue;
        }
        std::vector<int> completed;
        for (size_t r = 0; r < model_.records.size(); r++) {
            auto found = observed_.find(r);
            if (found != observed_.end() && found->second.completed)
                completed.push_back(int(r));
        }

        // The core counts at most the time at the pins, and at least that
        // less the path budget and the host time of the message's writes,
        // give or take the resolution
        std::vector<Allowed> allowed;
        if (read.latency) {
            double core_hz = 75e6 * (1.0 + ppm_ref_ * 1e-6);
            double scale = double(1u << read.shift);
            for (int r : completed) {
                const MessageRecord& record = model_.records[r];
                const Observed& o = observed_.at(size_t(r));
                double pins = o.completion_time - record.first_time;
                int packets = std::max(1, int(o.completion.packets));
                double write_words = std::ceil((10.0 * packets + double(o.completion.length)) / 10.0);
                double slack = PATH_BUDGET_PS + write_words * host_.word_period_ps;
                double high_cycles = pins * 1e-12 * core_hz * (1 + 10e-6) + read.resolution_cycles;
                double low_cycles =
                    std::max(0.0, (pins - slack) * 1e-12 * core_hz * (1 - 10e-6) - read.resolution_cycles);
                Allowed range;
                range.low = std::min(63, int(std::floor(low_cycles / scale)));
                range.high = std::min(63, int(std::floor(high_cycles / scale)));
                range.record = r;
                allowed.push_back(range);
                char text[200];
                snprintf(text, sizeof text, "id %u gen %u: %.3f us first packet to completion at the pins, "
                         "%.0f to %.0f cycles, bins %d to %d", record.msg_id, record.gen, pins / 1e6, low_cycles,
                         high_cycles, range.low, range.high);
                directed_lines_.emplace_back("latency", text);
                for (int bin = range.low; bin <= range.high; bin++)
                    if (!std::binary_search(read.bins.begin(), read.bins.end(), bin)) {
                        fail(where + ": bin " + std::to_string(bin) + " that id " + std::to_string(record.msg_id) +
                             " allows was not read");
                        break;
                    }
            }
        }

        // For the checker's own test, one sample per message is placed at
        // the first bin it allows (fit) or one bin past the last (late)
        if (read.latency && (inject == "histogram-fit" || inject == "histogram-late")) {
            for (auto& value : read.values)
                value.second = 0;
            for (const Allowed& range : allowed) {
                int bin = inject == "histogram-fit" ? range.low : std::min(63, range.high + 1);
                if (read.values.count(bin))
                    read.values[bin]++;
            }
            injected_ = true;
        }

        // Samples against completed messages
        uint64_t total = 0;
        std::string counts;
        for (int bin : read.bins) {
            total += read.values[bin];
            if (read.values[bin])
                counts += " " + std::to_string(bin) + ":" + std::to_string(read.values[bin]);
        }
        directed_lines_.emplace_back("histogram", std::to_string(read.histogram) + " shift " +
                                                      std::to_string(read.shift) + ", bins " + bin_list(read.bins) +
                                                      " read, samples" + (counts.empty() ? " none" : counts));
        if (total != completed.size())
            fail(where + " holds " + std::to_string(total) + " samples in bins " + bin_list(read.bins) + ", expected " +
                 std::to_string(completed.size()) + ", one per completed message");
        else
            pass();

        // Bins given by the case
        for (size_t k = 0; k < read.expected.size(); k++) {
            int bin = read.bins[k];
            if (read.values[bin] != read.expected[k])
                fail(where + " bin " + std::to_string(bin) + " = " + std::to_string(read.values[bin]) + ", expected " +
                     std::to_string(read.expected[k]));
            else
                pass();
        }
        if (!read.latency || total != completed.size())
            continue;

        // Earliest-deadline matching of samples, bin by bin
        std::sort(allowed.begin(), allowed.end(), [](const Allowed& x, const Allowed& y) { return x.low < y.low; });
        std::multiset<std::pair<int, int>> open;
        size_t next = 0;
        bool matched = true;
        for (int bin : read.bins) {
            while (next < allowed.size() && allowed[next].low <= bin) {
                open.insert({allowed[next].high, allowed[next].record});
                next++;
            }
            for (uint32_t sample = 0; sample < read.values[bin] && matched; sample++) {
                while (!open.empty() && open.begin()->first < bin) {
                    const MessageRecord& record = model_.records[open.begin()->second];
                    fail(where + ": no sample within bins allowed for id " + std::to_string(record.msg_id) +
                         " (up to " + std::to_string(open.begin()->first) + ")");
                    open.erase(open.begin());
                    matched = false;
                }
                if (open.empty()) {
                    fail(where + ": a sample in bin " + std::to_string(bin) + " fits no completed message");
                    matched = false;
                    break;
                }
                open.erase(open.begin());
            }
        }
        if (matched)
            pass();
    }
}

}  // namespace tb
