#include <stdlib.h>
#include <string.h>
#include "vpi_user.h"

#define PATH_LENGTH 1024

struct walk {
  const char *under;
  const char *late;
  const char *held;
  int settle_new;
  int deposit;
  int unknown_bits;
  int settled_bits;
  int differing_bits;
  int missing;
};

// the value as a string of 0, 1, x and z, most significant bit first
static char *read_bits(vpiHandle handle) {
  s_vpi_value value;
  value.format = vpiBinStrVal;
  vpi_get_value(handle, &value);
  if (value.format != vpiBinStrVal || value.value.str == NULL) return NULL;
  return strdup(value.value.str);
}

static const char *relative_name(vpiHandle item, const char *scope) {
  const char *name = vpi_get_str(vpiFullName, item);
  size_t length = strlen(scope);
  if (name == NULL || strncmp(name, scope, length) != 0) return NULL;
  return name + length;
}

// the same variable or scope in every copy, by name below the copy
static int twins(vpiHandle under, vpiHandle late, vpiHandle held, struct walk *walk) {
  char name[PATH_LENGTH];
  const char *relative = relative_name(under, walk->under);
  const char *other;
  if (relative == NULL) return 1;
  snprintf(name, sizeof name, "%s", relative);
  other = late ? relative_name(late, walk->late) : NULL;
  if (other == NULL || strcmp(name, other) != 0) return 0;
  if (!walk->held) return 1;
  other = held ? relative_name(held, walk->held) : NULL;
  return other != NULL && strcmp(name, other) == 0;
}

static void compare_variable(vpiHandle variable, vpiHandle late, vpiHandle held, struct walk *walk) {
  const char *relative = relative_name(variable, walk->under);
  char name[PATH_LENGTH];
  char *under_bits;
  char *late_bits;
  char *held_bits = NULL;
  char *new_bits;
  size_t width;
  int unknown = 0;
  int settled = 0;

  if (relative == NULL) return;
  snprintf(name, sizeof name, "%s", relative[0] == '.' ? relative + 1 : relative);
  under_bits = read_bits(variable);
  late_bits = read_bits(late);
  if (held) held_bits = read_bits(held);
  if (under_bits == NULL || late_bits == NULL || (held && held_bits == NULL)
      || strlen(late_bits) != strlen(under_bits) || (held_bits && strlen(held_bits) != strlen(under_bits))) {
    vpi_printf("RESET X EDGE: %s cannot be read in every copy\n", name);
    walk->missing++;
    free(under_bits);
    free(late_bits);
    free(held_bits);
    return;
  }

  // A bit that took another value because hresetn fell before the edge goes
  // unknown, unless it changed only through a reset synchronizer's output.
  // Such a bit belongs to a register that samples the synchronizer's output
  // as an asynchronous input, which settles to one of the two values.
  width = strlen(under_bits);
  new_bits = strdup(under_bits);
  for (size_t bit = 0; bit < width; bit++) {
    if (under_bits[bit] == late_bits[bit]) continue;
    walk->differing_bits++;
    if (!walk->deposit) continue;
    if (held_bits[bit] == late_bits[bit]) {
      new_bits[bit] = walk->settle_new ? under_bits[bit] : late_bits[bit];
      settled++;
    } else {
      new_bits[bit] = 'x';
      unknown++;
    }
  }

  if (walk->deposit && (unknown || settled)) {
    s_vpi_value value;
    value.format = vpiBinStrVal;
    value.value.str = new_bits;
    vpi_put_value(variable, &value, NULL, vpiNoDelay);
    vpi_printf("RESET X EDGE: %s sampled hresetn's fall: %s with the fall, %s without it, now %s\n",
               name, under_bits, late_bits, new_bits);
    walk->unknown_bits += unknown;
    walk->settled_bits += settled;
  }

  free(under_bits);
  free(late_bits);
  free(held_bits);
  free(new_bits);
}

// an iterator is freed by the scan that ends it
static vpiHandle next(vpiHandle *iterator) {
  vpiHandle item = *iterator ? vpi_scan(*iterator) : NULL;
  if (item == NULL) *iterator = NULL;
  return item;
}

// The copies are walked side by side, since a variable of an unnamed scope
// cannot be found by its name.
static void walk_scope(vpiHandle under, vpiHandle late, vpiHandle held, struct walk *walk) {
  vpiHandle under_items = vpi_iterate(vpiVariables, under);
  vpiHandle late_items = vpi_iterate(vpiVariables, late);
  vpiHandle held_items = held ? vpi_iterate(vpiVariables, held) : NULL;
  vpiHandle item;
  vpiHandle late_item;
  vpiHandle held_item;

  while ((item = next(&under_items))) {
    late_item = next(&late_items);
    held_item = next(&held_items);
    if (!twins(item, late_item, held_item, walk)) {
      vpi_printf("RESET X EDGE: %s is not matched in the reference copies\n", vpi_get_str(vpiFullName, item));
      walk->missing++;
      return;
    }
    if (vpi_get(vpiArray, item) || vpi_get(vpiAutomatic, item)) continue;
    compare_variable(item, late_item, held_item, walk);
  }

  under_items = vpi_iterate(vpiInternalScope, under);
  late_items = vpi_iterate(vpiInternalScope, late);
  held_items = held ? vpi_iterate(vpiInternalScope, held) : NULL;
  while ((item = next(&under_items))) {
    late_item = next(&late_items);
    held_item = next(&held_items);
    if (!twins(item, late_item, held_item, walk)) {
      vpi_printf("RESET X EDGE: scope %s is not matched in the reference copies\n", vpi_get_str(vpiFullName, item));
      walk->missing++;
      return;
    }
    walk_scope(item, late_item, held_item, walk);
  }
}

static vpiHandle find_scope(const char *name) {
  vpiHandle scope = vpi_handle_by_name((PLI_BYTE8 *)name, NULL);
  if (scope == NULL) vpi_printf("RESET X EDGE: no scope %s\n", name);
  return scope;
}

static int start_walk(struct walk *walk) {
  vpiHandle under = find_scope(walk->under);
  vpiHandle late = find_scope(walk->late);
  vpiHandle held = walk->held ? find_scope(walk->held) : NULL;
  if (under == NULL || late == NULL || (walk->held && held == NULL)) return -1;
  walk_scope(under, late, held, walk);
  if (walk->missing) return -1;
  return 0;
}

// bits in which two copies differ, or -1 if a copy cannot be compared
int copy_differences(const char *under, const char *other) {
  struct walk walk = {under, other, NULL, 0, 0, 0, 0, 0, 0};
  if (start_walk(&walk)) return -1;
  return walk.differing_bits;
}

// bits of the copy under test driven unknown after the edge, or -1 if a copy
// cannot be compared
int edge_unknowns(const char *under, const char *late, const char *held, int settle_new) {
  struct walk walk = {under, late, held, settle_new, 1, 0, 0, 0, 0};
  if (start_walk(&walk)) return -1;
  vpi_printf("RESET X EDGE: %d bits driven unknown, %d settled to their %s value\n", walk.unknown_bits,
             walk.settled_bits, settle_new ? "new" : "old");
  return walk.unknown_bits;
}
