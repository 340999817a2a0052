"""Messages of the four-state simulator"""

import re

# failed concurrent assertion: source, time in ps and scope, the last two on the next line
ASSERTION_FAILED = re.compile(r"^ERROR: (\S+): \[ProcAssertFail\].*\n\s*Time: (\d+)\s+Scope: (\S+)", re.M)
ASSERTION_HEAD = re.compile(r"^ERROR: .*\[ProcAssertFail\]", re.M)

# every error line, failed assertions and $error alike
ERROR_LINE = re.compile(r"^ERROR:.*", re.M)


def is_assertion(line):
    return "[ProcAssertFail]" in line
