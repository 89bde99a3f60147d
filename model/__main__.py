import argparse
import sys

from . import cases, ecc
from .slice import SliceModel


def self_test():
    failures = 0
    for data in (0, 1, (1 << 128) - 1, 0x0123456789ABCDEF0011223344556677):
        word = ecc.encode(data)
        for position in range(18):
            result, corrected = ecc.decode(word ^ (0x5A << (8 * position)))
            if result != ecc.CORRECTED or corrected != data:
                print("decoder missed a symbol error at %d" % position)
                failures += 1
    if ecc.decode(ecc.ABORT_BEAT)[0] != ecc.UNCORRECTABLE:
        print("abort beat lies within one symbol of a codeword")
        failures += 1

    # one rotation of a region returns every block to a distinct place
    model = SliceModel()
    model.config_write(0x010, 0x100)
    model.config_write(0x018, 4)
    for move in range(12):
        places = {model.physical_block(0, offset) for offset in range(4)}
        if len(places) != 4 or not places <= set(range(0x100, 0x105)):
            print("start-gap mapping is not one to one after %d moves" % move)
            failures += 1
        model.move(0)
    # a size that is neither zero nor a power of two is refused and changes nothing
    model = SliceModel()
    model.config_write(0x018, 8)
    model.move(0)
    kept = (model.regions[0].size, model.regions[0].start, model.regions[0].gap)
    for size in (3, 24, 300, (1 << 27) + 1):
        if model.config_write(0x018, size).status != 2:
            print("region size %d was taken" % size)
            failures += 1
    if (model.regions[0].size, model.regions[0].start, model.regions[0].gap) != kept:
        print("a refused region size changed the region")
        failures += 1
    for size in (0, 1, 2, 1 << 27):
        if model.config_write(0x018, size).status != 0:
            print("region size %d was refused" % size)
            failures += 1

    print("%d passed, %d failed" % (1 if failures == 0 else 0, 1 if failures else 0))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("cases", help="write the bench's files into tests/cases")
    generate.add_argument("--out", default="tests/cases")
    commands.add_parser("check", help="check the model against itself")
    encode = commands.add_parser("encode", help="codeword of a 128-bit hex word")
    encode.add_argument("data")
    decode = commands.add_parser("decode", help="decode a 144-bit hex word")
    decode.add_argument("word")
    arguments = parser.parse_args()

    if arguments.command == "cases":
        cases.write_all(arguments.out, "python3 -m model cases")
        return 0
    if arguments.command == "check":
        return self_test()
    if arguments.command == "encode":
        print("%036x" % ecc.encode(int(arguments.data, 16)))
        return 0
    result, data = ecc.decode(int(arguments.word, 16))
    print("%s %032x" % (("clean", "corrected", "uncorrectable")[result], data))
    return 0


sys.exit(main())
