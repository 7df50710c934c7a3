#!/usr/bin/env python3
"""usage: check_rst.py FILE...: parse each reStructuredText file and fail on any
warning or error, and on a directive that follows a paragraph line without
the blank line that it needs to be read as a directive"""

import io
import re
import sys

import docutils.core


def problems(path):
    text = open(path, encoding="utf-8").read()
    found = []
    previous = ""
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"^\s*\.\. [A-Za-z-]+::", line) and previous.strip():
            found.append(f"{path}:{number}: directive without a blank line before it")
        previous = line
    stream = io.StringIO()
    docutils.core.publish_doctree(text, source_path=path,
                                  settings_overrides={"warning_stream": stream, "report_level": 2,
                                                      "halt_level": 5})
    found += [line for line in stream.getvalue().splitlines() if re.match(r"^\S+:\d+: \(", line)]
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    found = [problem for path in sys.argv[1:] for problem in problems(path)]
    for problem in found:
        print(problem)
    print(f"check_rst: {len(sys.argv) - 1} files, {len(found)} problems")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
