import json
import os


def load_report(path, fail):
    """The report.json of one sign-off run, or fail() when it is missing or unreadable."""
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    try:
        return json.load(open(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable JSON: {error}")
