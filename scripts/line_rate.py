#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# line_rate.py  Payload rate of a fabric port at line rate
# ----------------------------------------------------------------------------

import argparse
import math
import random
import statistics

WORDS_PER_S = 600e6 / 7
PACKET_BYTES = 256


def link_words(payload, header):
    return math.ceil((16 + (16 if header else 0) + payload) / 5) + 2


def message_words(length):
    packets = max(1, math.ceil(length / PACKET_BYTES))
    return sum(link_words(min(PACKET_BYTES, length - PACKET_BYTES * index), index == 0)
               for index in range(packets))


def gbps(payload, words):
    return payload / words * 8 * WORDS_PER_S * 1e-9


def main():
    parser = argparse.ArgumentParser(description="Payload rate of a fabric port at line rate")
    parser.add_argument("--length", default="4096..16384", help="message bytes, drawn uniformly, A..B")
    parser.add_argument("--window", type=float, default=1000.0, help="measured window in us")
    parser.add_argument("--draws", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ppm", type=float, default=-100.0, help="slowest port's clock offset")
    arguments = parser.parse_args()

    low, high = (int(text) for text in arguments.length.split(".."))
    words = {length: message_words(length) for length in range(low, high + 1)}

    # Mean over the drawn lengths
    mean_bytes = statistics.mean(words)
    mean_words = statistics.mean(words.values())
    line = gbps(mean_bytes, mean_words)
    print(f"messages        {low} to {high} bytes, mean {mean_bytes:.1f} bytes in {mean_words:.1f} link words")
    print(f"line figure     {line:.4f} Gb/s per port, {mean_bytes / mean_words:.3f} payload bytes per word")

    # Windows filled with drawn messages
    window_words = arguments.window * 1e-6 * WORDS_PER_S
    generator = random.Random(arguments.seed)
    figures = []
    for _ in range(arguments.draws):
        payload = used = 0
        while used < window_words:
            length = generator.randint(low, high)
            payload += length
            used += words[length]
        figures.append(gbps(payload, used))
    lowest = min(figures)
    drift = lowest * abs(arguments.ppm) * 1e-6
    edge = PACKET_BYTES * 8 / (arguments.window * 1e-6) * 1e-9
    print(f"windows         {arguments.draws} of {window_words:.0f} words: {lowest:.4f} to {max(figures):.4f} Gb/s, "
          f"deviation {statistics.pstdev(figures):.4f}")
    print(f"margins         {drift:.4f} Gb/s at {arguments.ppm:+.0f} ppm, {edge:.4f} Gb/s for one packet at an edge")
    print(f"required        {math.floor((lowest - drift - edge) * 1000) / 1000:.3f} Gb/s per port")


if __name__ == "__main__":
    main()
