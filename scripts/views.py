# Modes, corners and Liberty views from the sign-off configuration
import glob
import os
import tomllib


class ViewError(Exception):
    pass


def expand(path):
    return os.path.expandvars(path)


def with_vars(text, variables):
    """A path with the configuration's [vars] entries put in, as $name or ${name}"""
    for name, value in sorted(variables.items(), key=lambda item: -len(item[0])):
        text = text.replace("${" + name + "}", str(value)).replace("$" + name, str(value))
    return text


def read_config(path, variables=None):
    """The configuration with its included files, tables and lists joined."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    variables = dict(config.get("vars", {}), **(variables or {}))
    includes = config.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        other = read_config(with_vars(included, variables), variables)
        for key, value in other.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = value | config[key]
            else:
                config.setdefault(key, value)
    return config


def modes(config):
    found = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not found:
        raise ViewError("the configuration names no [[mode]]")
    for _, files in found:
        for sdc in files:
            if not os.path.isfile(sdc):
                raise ViewError(f"{sdc} is missing")
    return found


def corners(config):
    """Each corner's name with its extra Liberty files, in the order first given."""
    found = {}
    for corner in config.get("corner", []):
        found.setdefault(corner["name"], []).extend(expand(path) for path in corner.get("extra_lib", []))
    if not found:
        raise ViewError("the configuration names no [[corner]]")
    return found


def platform_first(kit_path):
    """The flow platform's copy of a kit Liberty file where it has one, as sign-off reads them."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                            os.path.basename(kit_path))
    return platform if os.path.isfile(platform) else kit_path


def libraries(config, corner, kit):
    """The cells', the extra and the macros' Liberty files of one corner."""
    process, volts, _ = corner.split("_")
    cells = platform_first(os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib"))
    files = [cells] + corners(config)[corner]
    for macro in config.get("macro", []):
        # The SRAMs' fast view is characterized at -55 C, not -40 C
        matches = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", f"{macro['name']}_{process}_{volts}_*.lib")))
        if len(matches) != 1:
            raise ViewError(f"no single {process} {volts} Liberty for {macro['name']}")
        files.append(platform_first(matches[0]))
    for path in files:
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")
    return files
