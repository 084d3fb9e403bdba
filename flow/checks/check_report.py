"""The report of a GDS check: printed, and written to a file when named."""

import os


def emit(lines, report):
    text = "\n".join(lines)
    print(text)
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write(text + "\n")
