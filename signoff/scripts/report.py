# Result table of the own checks

import os
import sys
import traceback


class Table:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.notes = []

    def add(self, item, measured, target, passed):
        # passed is True, False or None (reported only, no bar)
        result = {True: "pass", False: "FAIL", None: "info"}[passed]
        self.rows.append((str(item), str(measured), str(target), result))
        return passed

    def note(self, text):
        self.notes.append(text)

    def failures(self):
        return [row for row in self.rows if row[3] == "FAIL"]

    def text(self):
        header = ("check", "measured", "target", "result")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(4)]
        lines = [self.title, ""]
        for row in [header, tuple("-" * width for width in widths)] + self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("")
        lines.extend("note: " + note for note in self.notes)
        failed = len(self.failures())
        lines.append(f"{len(self.rows)} rows, {failed} failed: {'FAIL' if failed or not self.rows else 'PASS'}")
        return "\n".join(lines) + "\n"

    def finish(self, path=None):
        text = self.text()
        sys.stdout.write(text)
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        sys.stdout.flush()
        return 1 if self.failures() or not self.rows else 0


def run(main):
    # A crash or an unexpected input is a failure with its own exit status
    try:
        status = main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        sys.stdout.write("check crashed: FAIL\n")
        sys.stdout.flush()
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
