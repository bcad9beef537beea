/* Unknown-state probes for the four-state testbench */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define REPORT_LIMIT 20

typedef struct {
  vpiHandle   handle;
  int         size;
  int         words;
  PLI_UINT32 *known;
  int         reported;
} watched_t;

static watched_t *watched;
static int        watched_count;
static int        watched_room;
static int        offenders;

static int starts_with(const char *text, const char *prefix)
{
  return text && prefix && strncmp(text, prefix, strlen(prefix)) == 0;
}

static int ends_with(const char *text, const char *suffix)
{
  size_t length = strlen(text);
  size_t tail = strlen(suffix);

  return length >= tail && strcmp(text + length - tail, suffix) == 0;
}

static vpiHandle first_argument(vpiHandle *rest)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle first;

  if (!arguments)
    return NULL;
  first = vpi_scan(arguments);
  if (rest)
    *rest = arguments;
  else
    vpi_free_object(arguments);
  return first;
}

static void watch(vpiHandle object)
{
  watched_t *entry;
  int size = vpi_get(vpiSize, object);

  if (size <= 0)
    return;
  if (watched_count == watched_room) {
    watched_room = watched_room ? 2 * watched_room : 1024;
    watched = realloc(watched, watched_room * sizeof(watched_t));
  }
  entry = &watched[watched_count++];
  entry->handle = object;
  entry->size = size;
  entry->words = (size + 31) / 32;
  entry->known = calloc(entry->words, sizeof(PLI_UINT32));
  entry->reported = 0;
}

static vpiHandle find_net(vpiHandle scope, const char *name)
{
  vpiHandle nets = vpi_iterate(vpiNet, scope);
  vpiHandle net;

  while (nets && (net = vpi_scan(nets))) {
    if (strcmp(vpi_get_str(vpiName, net), name) == 0) {
      vpi_free_object(nets);
      return net;
    }
  }
  return NULL;
}

static int has_reg(vpiHandle scope, const char *name)
{
  vpiHandle regs = vpi_iterate(vpiReg, scope);
  vpiHandle reg;

  while (regs && (reg = vpi_scan(regs))) {
    if (strcmp(vpi_get_str(vpiName, reg), name) == 0) {
      vpi_free_object(regs);
      return 1;
    }
  }
  return 0;
}

/* Collect every variable below a scope, leaving out the excluded instances */
static void collect(vpiHandle scope, const char *exclude)
{
  vpiHandle list;
  vpiHandle item;
  vpiHandle word;
  vpiHandle output;
  char name[256];

  /* Copy the name, because vpi_get_str reuses one buffer */
  snprintf(name, sizeof name, "%s", vpi_get_str(vpiName, scope));

  /* Take the output of a kit flop rather than its notifier */
  if (has_reg(scope, "notifier")) {
    output = find_net(scope, "QN");
    if (!output)
      output = find_net(scope, "Q");
    if (output)
      watch(output);
    return;
  }

  list = vpi_iterate(vpiReg, scope);
  while (list && (item = vpi_scan(list)))
    watch(item);

  /* Skip SRAM contents, which are not registers, also where a netlist flattened the name */
  if (!ends_with(name, "u_macro")) {
    list = vpi_iterate(vpiMemory, scope);
    while (list && (item = vpi_scan(list))) {
      vpiHandle words = vpi_iterate(vpiMemoryWord, item);
      while (words && (word = vpi_scan(words)))
        watch(word);
    }
  }

  list = vpi_iterate(vpiInternalScope, scope);
  while (list && (item = vpi_scan(list))) {
    int type = vpi_get(vpiType, item);
    if (type != vpiModule && type != vpiGenScope && type != vpiNamedBegin)
      continue;
    if (starts_with(vpi_get_str(vpiName, item), exclude))
      continue;
    collect(item, exclude);
  }
}

static PLI_INT32 watch_call(PLI_BYTE8 *unused)
{
  vpiHandle rest = NULL;
  vpiHandle target = first_argument(&rest);
  vpiHandle exclude_arg = rest ? vpi_scan(rest) : NULL;
  s_vpi_value text;
  char *exclude = NULL;
  int before = watched_count;

  (void)unused;
  if (exclude_arg) {
    text.format = vpiStringVal;
    vpi_get_value(exclude_arg, &text);
    exclude = strdup(text.value.str);
    vpi_free_object(rest);
  }

  /* Watch one signal, or every register below a scope */
  if (vpi_get(vpiType, target) != vpiModule) {
    watch(target);
    return 0;
  }
  collect(target, exclude);
  vpi_printf("fourstate: watching %d registers below %s outside %s*\n", watched_count - before,
             vpi_get_str(vpiFullName, target), exclude ? exclude : "-");
  return 0;
}

/* Count the signals with an unknown bit that was known before */
static PLI_INT32 check_call(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle cycle_arg = first_argument(NULL);
  s_vpi_value value;
  int cycle;
  int fresh = 0;

  (void)unused;
  value.format = vpiIntVal;
  vpi_get_value(cycle_arg, &value);
  cycle = value.value.integer;

  for (int i = 0; i < watched_count; i++) {
    watched_t *entry = &watched[i];
    int lost = 0;

    value.format = vpiVectorVal;
    vpi_get_value(entry->handle, &value);
    for (int w = 0; w < entry->words; w++) {
      PLI_UINT32 mask = (w == entry->words - 1 && entry->size % 32)
                        ? (1u << (entry->size % 32)) - 1 : 0xffffffffu;
      PLI_UINT32 known = ~value.value.vector[w].bval & mask;
      if (entry->known[w] & ~known)
        lost++;
      entry->known[w] |= known;
    }
    if (lost && !entry->reported) {
      entry->reported = 1;
      offenders++;
      fresh++;
      if (offenders <= REPORT_LIMIT)
        vpi_printf("ERROR cycle %d: %s went unknown\n", cycle,
                   vpi_get_str(vpiFullName, entry->handle));
    }
  }

  value.format = vpiIntVal;
  value.value.integer = fresh;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 offenders_call(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  s_vpi_value value;

  (void)unused;
  value.format = vpiIntVal;
  value.value.integer = offenders;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

/* Write X into one variable, and make an all-X one change as well */
static void scramble(vpiHandle object, int *count)
{
  s_vpi_value value;
  int size = vpi_get(vpiSize, object);
  char *bits;

  if (size <= 0)
    return;
  bits = malloc(size + 1);
  bits[size] = 0;

  /* A kit flop turns unknown on any change of its notifier, and a notifier starts at X */
  memset(bits, '0', size);
  value.format = vpiBinStrVal;
  value.value.str = bits;
  vpi_put_value(object, &value, NULL, vpiNoDelay);
  memset(bits, 'x', size);
  vpi_put_value(object, &value, NULL, vpiNoDelay);
  free(bits);
  (*count)++;
}

static void scramble_below(vpiHandle scope, int *count)
{
  vpiHandle list;
  vpiHandle item;
  vpiHandle word;

  list = vpi_iterate(vpiReg, scope);
  while (list && (item = vpi_scan(list)))
    scramble(item, count);

  list = vpi_iterate(vpiMemory, scope);
  while (list && (item = vpi_scan(list))) {
    vpiHandle words = vpi_iterate(vpiMemoryWord, item);
    while (words && (word = vpi_scan(words)))
      scramble(word, count);
  }

  list = vpi_iterate(vpiInternalScope, scope);
  while (list && (item = vpi_scan(list))) {
    int type = vpi_get(vpiType, item);
    if (type == vpiModule || type == vpiGenScope || type == vpiNamedBegin)
      scramble_below(item, count);
  }
}

static PLI_INT32 scramble_call(PLI_BYTE8 *unused)
{
  vpiHandle scope = first_argument(NULL);
  int count = 0;

  (void)unused;
  scramble_below(scope, &count);
  vpi_printf("fourstate: %s set unknown (%d variables and words)\n",
             vpi_get_str(vpiFullName, scope), count);
  return 0;
}

/* Turn a UPF path into a handle below the design scope, with an optional bit */
static vpiHandle resolve(vpiHandle scope, const char *path, int *bit)
{
  char name[512];
  char *open;
  vpiHandle object;

  snprintf(name, sizeof name, "%s.%s", vpi_get_str(vpiFullName, scope), path);
  for (char *c = name; *c; c++)
    if (*c == '/')
      *c = '.';
  *bit = -1;
  object = vpi_handle_by_name(name, NULL);
  if (object)
    return object;

  open = strrchr(name, '[');
  if (!open || open[strlen(open) - 1] != ']')
    return NULL;
  *bit = atoi(open + 1);
  *open = 0;
  object = vpi_handle_by_name(name, NULL);
  if (object && (*bit >= vpi_get(vpiSize, object) || vpi_get(vpiRightRange, object) != 0))
    return NULL;
  return object;
}

static int bit_value(vpiHandle object, int bit)
{
  s_vpi_value value;
  PLI_UINT32 mask;

  value.format = vpiVectorVal;
  vpi_get_value(object, &value);
  if (bit < 0)
    bit = 0;
  mask = 1u << (bit % 32);
  if (value.value.vector[bit / 32].bval & mask)
    return -1;
  return (value.value.vector[bit / 32].aval & mask) != 0;
}

/* Drop a trailing bit select from a UPF port name */
static void port_base(const char *path, char *base, size_t size)
{
  char *open;

  snprintf(base, size, "%s", path);
  open = strrchr(base, '[');
  if (open && strchr(base, '/') < open)
    *open = 0;
}

/* Check the names of a UPF file against the design, and each clamp against its lane port or
   its clamp value under the enable that its strategy names */
static PLI_INT32 upf_call(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle rest = NULL;
  vpiHandle scope = first_argument(&rest);
  vpiHandle file_arg = vpi_scan(rest);
  s_vpi_value value;
  int signal = -1;
  int isolating = 0;
  int clamp = 0;
  char kind[32];
  char path[128];
  char strategy[128] = "";
  static char listed[4096][128];
  static char cells[4096][128];
  static char applies[64][128];
  int listed_count = 0;
  int cell_count = 0;
  int applies_count = 0;
  vpiHandle elements[16];
  int element_count = 0;
  vpiHandle cell = NULL;
  int strategies = 0;
  int clamping = 0;
  int faults = 0;
  int names = 0;
  FILE *file;

  (void)unused;
  vpi_free_object(rest);
  value.format = vpiStringVal;
  vpi_get_value(file_arg, &value);
  file = fopen(value.value.str, "r");
  if (!file) {
    vpi_printf("ERROR: cannot read %s\n", value.value.str);
    faults++;
  }

  while (file && fscanf(file, "%31s %127s", kind, path) == 2) {
    int bit;
    vpiHandle object;

    /* Take the strategy, sense and clamp value, which are not design names */
    if (strcmp(kind, "strategy") == 0) {
      snprintf(strategy, sizeof strategy, "%s", path);
      strategies++;
      applies_count = 0;
      signal = -1;
      isolating = 0;
      continue;
    }
    if (strcmp(kind, "sense") == 0) {
      if (strcmp(path, "high") != 0 && strcmp(path, "low") != 0) {
        vpi_printf("ERROR: UPF strategy %s has isolation sense %s\n", strategy, path);
        faults++;
      }
      isolating = signal == (strcmp(path, "high") == 0);
      clamping += isolating;
      continue;
    }
    if (strcmp(kind, "clamp") == 0) {
      clamp = atoi(path);
      continue;
    }

    object = resolve(scope, path, &bit);
    names++;
    if (!object) {
      vpi_printf("ERROR: UPF %s %s is not in the design\n", kind, path);
      faults++;
      cell = NULL;
      continue;
    }
    if (strcmp(kind, "element") == 0 && element_count < 16) {
      elements[element_count++] = object;
    } else if (strcmp(kind, "applies") == 0) {
      if (applies_count < 64)
        snprintf(applies[applies_count++], sizeof applies[0], "%s", path);
    } else if (strcmp(kind, "signal") == 0) {
      signal = bit_value(object, bit);
      if (signal < 0) {
        vpi_printf("ERROR: UPF isolation signal %s of %s is unknown\n", path, strategy);
        faults++;
      }
    } else if (strcmp(kind, "cell") == 0) {
      for (int i = 0; i < cell_count; i++) {
        if (strcmp(cells[i], path) == 0) {
          vpi_printf("ERROR: UPF lists cell %s twice\n", path);
          faults++;
        }
      }
      if (cell_count < 4096)
        snprintf(cells[cell_count++], sizeof cells[0], "%s", path);
      cell = vpi_handle_by_name("Y", object);
      if (!cell) {
        vpi_printf("ERROR: UPF cell %s has no output Y\n", path);
        faults++;
      }
    } else if (strcmp(kind, "port") == 0) {
      int clamped = cell ? bit_value(cell, 0) : -2;
      int driven = isolating ? clamp : bit_value(object, bit);
      char base[128];
      int member = applies_count == 0;

      for (int i = 0; i < listed_count; i++) {
        if (strcmp(listed[i], path) == 0) {
          vpi_printf("ERROR: UPF lists port %s twice\n", path);
          faults++;
        }
      }
      if (listed_count < 4096)
        snprintf(listed[listed_count++], sizeof listed[0], "%s", path);

      /* The clamped port must be one of the strategy's elements */
      port_base(path, base, sizeof base);
      for (int i = 0; i < applies_count && !member; i++)
        member = strcmp(applies[i], base) == 0;
      if (!member) {
        vpi_printf("ERROR: UPF port %s is not an element of %s\n", path, strategy);
        faults++;
      }
      if (clamped != -2 && signal >= 0 && (clamped < 0 || driven < 0 || clamped != driven)) {
        vpi_printf("ERROR: UPF clamp of %s in %s reads %d, not %d\n", path, strategy, clamped,
                   driven);
        faults++;
      }
      cell = NULL;
    }
  }
  if (file)
    fclose(file);
  if (strategies == 0) {
    vpi_printf("ERROR: the UPF has no isolation strategy\n");
    faults++;
  }

  /* Every output bit of every lane must have its clamp */
  for (int e = 0; e < element_count; e++) {
    vpiHandle ports = vpi_iterate(vpiPort, elements[e]);
    vpiHandle port;
    char element[64];

    /* Copy the name, because vpi_get_str reuses one buffer */
    snprintf(element, sizeof element, "%s", vpi_get_str(vpiName, elements[e]));
    while (ports && (port = vpi_scan(ports))) {
      int size = vpi_get(vpiSize, port);
      if (vpi_get(vpiDirection, port) != vpiOutput)
        continue;
      for (int b = 0; b < size; b++) {
        char wanted[128];
        int found = 0;
        if (size == 1)
          snprintf(wanted, sizeof wanted, "%s/%s", element, vpi_get_str(vpiName, port));
        else
          snprintf(wanted, sizeof wanted, "%s/%s[%d]", element, vpi_get_str(vpiName, port), b);
        for (int i = 0; i < listed_count && !found; i++)
          found = strcmp(listed[i], wanted) == 0;
        if (!found) {
          vpi_printf("ERROR: lane output %s has no clamp in the UPF\n", wanted);
          faults++;
        }
      }
    }
  }

  vpi_printf("fourstate: %d UPF names checked, %d of %d strategies clamping, %d faults\n", names,
             clamping, strategies, faults);
  value.format = vpiIntVal;
  value.value.integer = faults;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 int_size(PLI_BYTE8 *unused)
{
  (void)unused;
  return 32;
}

static void register_calls(void)
{
  s_vpi_systf_data watch_task = {vpiSysTask, 0, "$fourstate_watch", watch_call, NULL, NULL, NULL};
  s_vpi_systf_data scramble_task = {vpiSysTask, 0, "$fourstate_scramble", scramble_call, NULL, NULL, NULL};
  s_vpi_systf_data check_function = {vpiSysFunc, vpiIntFunc, "$fourstate_check", check_call, NULL, int_size, NULL};
  s_vpi_systf_data offenders_function = {vpiSysFunc, vpiIntFunc, "$fourstate_offenders", offenders_call, NULL, int_size, NULL};
  s_vpi_systf_data upf_function = {vpiSysFunc, vpiIntFunc, "$fourstate_upf", upf_call, NULL, int_size, NULL};

  vpi_register_systf(&watch_task);
  vpi_register_systf(&scramble_task);
  vpi_register_systf(&check_function);
  vpi_register_systf(&offenders_function);
  vpi_register_systf(&upf_function);
}

void (*vlog_startup_routines[])(void) = {register_calls, NULL};
