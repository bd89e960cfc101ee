import argparse
import os
import re
import sys

ENV_REFERENCE = re.compile(r"\$(?:::)?env\((\w+)\)")


def logical_lines(path):
    with open(path) as source:
        pending = ""
        for line in source:
            pending += line
            if line.rstrip("\n").endswith("\\"):
                continue
            yield pending
            pending = ""
        if pending:
            yield pending


def resolve(word, including_file):
    def environment(match):
        name = match.group(1)
        if name not in os.environ:
            sys.exit(f"{including_file}: source names ${name}, which is not set")
        return os.environ[name]

    path = ENV_REFERENCE.sub(environment, word.strip("\"{}"))
    if re.search(r"[$\[\]]", path):
        sys.exit(f"{including_file}: cannot resolve the sourced path {word}")
    return path


def flatten(path, dropped, output, chain=()):
    if path in chain:
        sys.exit(f"{path} sources itself")
    if not os.path.isfile(path):
        sys.exit(f"{chain[-1] if chain else 'command line'}: {path} does not exist")
    count = 0
    for line in logical_lines(path):
        words = line.split()
        command = words[0] if words else ""
        if command == "source":
            if len(words) != 2:
                sys.exit(f"{path}: cannot flatten {line.strip()}")
            count += flatten(resolve(words[1], path), dropped, output, chain + (path,))
        elif command in dropped:
            count += 1
        else:
            output.append(line)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND")
    arguments = parser.parse_args()

    lines = []
    count = flatten(arguments.input, set(arguments.drop), lines)
    if not any(line.split() and line.split()[0] == "create_clock" for line in lines):
        sys.exit(f"{arguments.input}: no create_clock after flattening")
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    if arguments.drop:
        print(f"{arguments.input}: {count} command{'' if count == 1 else 's'} left out ({', '.join(arguments.drop)})")


if __name__ == "__main__":
    main()
