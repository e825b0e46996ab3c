// ----------------------------------------------------------------------------
// registers.cpp  Register names used in test cases
// ----------------------------------------------------------------------------
#include "registers.h"

#include <cstdlib>
#include <map>

namespace tb {

bool register_address(const std::string& full_name, uint16_t& address)
{
    static const std::map<std::string, uint16_t> plain = {
        {"IDENT", REG_IDENT},           {"CONTROL", REG_CONTROL},
        {"SOFT_RESET", REG_SOFT_RESET}, {"STATUS", REG_STATUS},
        {"ERROR_FLAGS", REG_ERROR_FLAGS}, {"SCRATCH", REG_SCRATCH},
        {"CYCLE_COUNT", REG_CYCLE_COUNT}, {"TIMEOUT", REG_TIMEOUT},
        {"EPOCH", REG_EPOCH},           {"OPEN_MESSAGES", REG_OPEN_MESSAGES},
        {"SLOT_LIMIT", REG_SLOT_LIMIT}, {"SLOTS_IN_USE", REG_SLOTS_IN_USE},
        {"MATCH_CONTROL", 0x2200},      {"COUNTERS_CLEAR", REG_COUNTERS_CLEAR},
        {"MATCH_STATUS", 0x2204},
        {"HOST_STATUS", 0x4200},        {"HOLD_QUEUE", 0x100C},
        {"HOST_QUEUE", 0x4204},
        {"HEADER_BUFFER", 0x1010},      {"PARK_STATUS", 0x3010},
        {"ENTRY_SELECT", 0x1020},       {"ENTRY_WORD0", 0x1024},
        {"ENTRY_WORD1", 0x1028},        {"ENTRY_WORD2", 0x102C},
        {"ENTRY_BITMAP0", 0x1038},      {"FILL_POINTER", 0x300C},
    };
    static const std::map<std::string, int> link = {
        {"PACKETS_COMMITTED", 0x00}, {"CRC_ERRORS", 0x04},        {"FRAMING_ERRORS", 0x08},
        {"SEQUENCE_DISCARDS", 0x0C}, {"CONTROL_ERRORS", 0x10},    {"RETRANSMIT_REQUESTS", 0x14},
        {"CREDIT_OVERRUNS", 0x18},   {"PORT_DOWN_EVENTS", 0x1C},  {"UNREAD_DROPPED", 0x20},
        {"ACKS_SENT", 0x24},         {"ACKS_DISCARDED", 0x28},    {"DONE_SENT", 0x2C},
    };
    static const std::map<std::string, int> link_status = {
        {"LINK_STATUS", 0x00}, {"EXPECTED_SEQUENCE", 0x04}, {"DATA_FIFO", 0x08},
        {"HEADER_FIFO", 0x0C}, {"ACK_QUEUE", 0x10},         {"CLOCK_RATE", 0x14},
    };
    static const std::map<std::string, int> steer = {
        {"HEADERS", 0x00},    {"WRITTEN", 0x04},   {"PARKED", 0x08},
        {"DUPLICATES", 0x0C}, {"STRAGGLERS", 0x10}, {"PARK_FULL", 0x14},
        {"PROTOCOL_ERRORS", 0x18}, {"HELD", 0x1C}, {"TRUNCATED", 0x20},
        {"TABLE_UNCORRECTABLE", 0x24},
    };
    static const std::map<std::string, int> global = {
        {"MESSAGES_COMPLETE", 0x00},  {"TIMEOUTS_MATCHED", 0x04}, {"TIMEOUTS_UNMATCHED", 0x08},
        {"TIMEOUTS_MATCHING", 0x0C},  {"PARK_LOST", 0x10},        {"REPLAY_SKIPPED", 0x14},
        {"PARKED_FREED", 0x18},       {"HOST_XOFF_CYCLES", 0x38}, {"HOST_COMMAND_ERRORS", 0x3C},
        {"TABLE_CORRECTED", 0x1C},    {"TABLE_UNCORRECTABLE", 0x20}, {"BITMAP_CORRECTED", 0x24},
        {"BITMAP_UNCORRECTABLE", 0x28}, {"SRAM_CORRECTED", 0x2C},  {"SRAM_UNCORRECTABLE", 0x30},
        {"TIMER_PARITY", 0x34},
        {"REGISTER_READS", 0x40},     {"HOST_LINK_RESTARTS", 0x44}, {"SOURCE_TAG_PARITY", 0x48},
        {"NEXT_ERRORS", 0x4C},        {"NEXT_RELEASED", 0x50},
    };
    static const std::map<std::string, int> context = {
        {"POSTS_ACCEPTED", 0x00},  {"POSTS_REFUSED", 0x04}, {"POSTS_WITHOUT_CREDIT", 0x08},
        {"HEADERS_MATCHED", 0x0C}, {"UNEXPECTED", 0x10},    {"OVERFLOW_EMPTY", 0x14},
        {"OVERFLOW_RETURNS_REFUSED", 0x18},
    };
    static const std::map<std::string, int> match = {
        {"POST_COUNT", 0x00}, {"POST_QUEUE", 0x04}, {"RING_POSITION", 0x08},
        {"OVERFLOW_CAPACITY", 0x0C}, {"OVERFLOW_COUNT", 0x10}, {"OVERFLOW_POSITION", 0x14},
    };

    if (full_name.rfind("0x", 0) == 0) {
        address = uint16_t(strtoul(full_name.c_str(), nullptr, 16));
        return true;
    }
    auto found = plain.find(full_name);
    if (found != plain.end()) {
        address = found->second;
        return true;
    }
    auto counter = global.find(full_name);
    if (counter != global.end()) {
        address = global_counter(counter->second);
        return true;
    }
    size_t dot = full_name.find('.');
    if (dot == std::string::npos)
        return false;
    std::string unit = full_name.substr(0, dot), name = full_name.substr(dot + 1);
    int index = -1;
    if (unit == "fab0" || unit == "fab1")
        index = unit[3] - '0';
    else if (unit == "replay")
        index = 2;
    else if (unit.rfind("ctx", 0) == 0 && unit.size() == 4)
        index = unit[3] - '0';
    if (index < 0)
        return false;
    if (unit[0] == 'f' || unit[0] == 'r') {
        if (unit[0] == 'f' && link.count(name)) {
            address = link_counter(index, link.at(name));
            return true;
        }
        if (unit[0] == 'f' && link_status.count(name)) {
            address = uint16_t(0x4000 + 0x100 * index + link_status.at(name));
            return true;
        }
        if (steer.count(name)) {
            address = steer_counter(index, steer.at(name));
            return true;
        }
        return false;
    }
    if (context.count(name)) {
        address = context_counter(index, context.at(name));
        return true;
    }
    if (match.count(name)) {
        address = context_register(index, match.at(name));
        return true;
    }
    return false;
}

}  // namespace tb
