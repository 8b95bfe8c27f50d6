// Arithmetic unit testbench

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Varith_top.h"
#include "verilated.h"

static int check_file(Varith_top& top, const char* folder, const char* name) {
  char path[1024];
  std::snprintf(path, sizeof path, "%s/%s.txt", folder, name);
  FILE* file = std::fopen(path, "r");
  if (!file) {
    std::printf("tb_arith: cannot open %s\n", path);
    return -1;
  }

  int cases = 0;
  int errors = 0;
  unsigned a, b, expected;
  for (;;) {
    unsigned got;
    if (name[0] == 'm') {
      if (std::fscanf(file, "%x %x %x", &a, &b, &expected) != 3) break;
      top.a = a;
      top.b = b;
      top.eval();
      got = top.product;
    } else {
      if (std::fscanf(file, "%x %x", &a, &expected) != 2) break;
      top.index = a;
      top.eval();
      got = name[0] == 'r' ? top.reciprocal : top.square_root;
    }
    ++cases;
    if (got != expected) {
      if (++errors <= 10) {
        std::printf("tb_arith: %s mismatch at %02x %02x: got %x, expected %x\n",
                    name, a, name[0] == 'm' ? b : 0, got, expected);
      }
    }
  }
  std::fclose(file);
  std::printf("tb_arith: %s: %d cases, %d mismatches\n", name, cases, errors);
  return cases == 0 ? -1 : errors;
}

int main(int argc, char** argv) {
  if (argc < 2) {
    std::printf("usage: tb_arith VECTOR_DIR\n");
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  Varith_top top{context.get()};

  // Compare each unit with its expected file
  int failed = 0;
  int passed = 0;
  for (const char* name : {"mul", "recip", "sqrt"}) {
    int errors = check_file(top, argv[1], name);
    if (errors == 0) {
      ++passed;
    } else {
      ++failed;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
