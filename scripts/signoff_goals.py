"""Goals of a sign-off configuration, for the project's floorplan checks."""

import os
import tomllib


def read_goals(path, seen=None):
    """Goals of a configuration and of the files it includes, and the
    included files that are missing."""
    seen = seen if seen is not None else set()
    path = os.path.abspath(path)
    if path in seen:
        return [], []
    seen.add(path)
    with open(path, "rb") as source:
        settings = tomllib.load(source)
    root = os.path.dirname(os.path.dirname(path))
    goals = list(settings.get("goal", []))
    missing = []
    for name in settings.get("include", []):
        included = os.path.join(root, name)
        if os.path.exists(included):
            more, absent = read_goals(included, seen)
            goals += more
            missing += absent
        else:
            missing.append(name)
    return goals, missing


def goal_checks(goals, figure, figures):
    """Value, minimum and maximum of each goal on one figure, its value
    worked out from the die where the goal gives an expression. An
    expression that cannot be worked out raises ValueError."""
    found = []
    for goal in goals:
        if goal.get("figure") != figure:
            continue
        expression = goal.get("value", figure)
        try:
            value = eval(expression, {"__builtins__": {}}, dict(figures))
        except Exception as error:
            raise ValueError(f"{figure} = '{expression}' not understood ({error})") from error
        found.append((value, goal.get("min"), goal.get("max")))
    return found
