// ============================================================================
// tb_fork.cpp : start runs from one bring-up of the sled
// ============================================================================

#include <cerrno>
#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

#include <fcntl.h>
#include <poll.h>
#include <sys/prctl.h>
#include <sys/wait.h>
#include <unistd.h>

// ----------------------------------------------------------------------------
// Pipe lines
// ----------------------------------------------------------------------------
static void reply(int fd, const std::string& text) {
  std::string line = text + "\n";
  const char* data = line.data();
  size_t left = line.size();
  while (left != 0) {
    ssize_t written = write(fd, data, left);
    if (written < 0 && errno == EINTR) continue;
    if (written <= 0) std::_Exit(3);
    data += written;
    left -= static_cast<size_t>(written);
  }
}

static std::vector<std::string> split_tabs(const std::string& line) {
  std::vector<std::string> fields;
  size_t start = 0;
  for (;;) {
    size_t tab = line.find('\t', start);
    fields.push_back(line.substr(start, tab == std::string::npos ? std::string::npos : tab - start));
    if (tab == std::string::npos) return fields;
    start = tab + 1;
  }
}

// ----------------------------------------------------------------------------
// Server
// ----------------------------------------------------------------------------
// Called once the sled is ready. The runner sends one line per run, "run",
// name, parts, simulated-time limit and log path separated by tabs, and
// closes the pipe after the last. Each run is a forked copy of this process,
// so it starts from exactly the state that its own bring-up would reach.
// The server answers "ready", "started NAME PID" and "exited NAME STATUS",
// a negative status being the signal that ended the run, and returns 0 once
// every run has ended. A forked run returns 1 with its parts and limit.
static std::string forked_parts;

extern "C" int tb_fork_serve(int command_fd, int reply_fd, const char** parts, double* limit_us) {
  std::map<pid_t, std::string> running;
  std::string pending;
  bool listening = true;

  // Outputs are read back even when the server returns
  forked_parts.clear();
  *parts = forked_parts.c_str();
  *limit_us = 0.0;

  std::fflush(stdout);
  std::fflush(stderr);
  reply(reply_fd, "ready");

  while (listening || !running.empty()) {
    // Ended runs
    int status;
    pid_t pid;
    while ((pid = waitpid(-1, &status, WNOHANG)) > 0) {
      auto found = running.find(pid);
      if (found == running.end()) continue;
      int code = WIFSIGNALED(status) ? -WTERMSIG(status) : WEXITSTATUS(status);
      reply(reply_fd, "exited " + found->second + " " + std::to_string(code));
      running.erase(found);
    }

    // New runs
    if (listening) {
      struct pollfd wait_for = {command_fd, POLLIN, 0};
      if (poll(&wait_for, 1, 20) <= 0) continue;
      char buffer[4096];
      ssize_t count = read(command_fd, buffer, sizeof buffer);
      if (count < 0 && errno == EINTR) continue;
      if (count <= 0) {
        listening = false;
        continue;
      }
      pending.append(buffer, static_cast<size_t>(count));
    } else {
      usleep(20000);
      continue;
    }

    size_t newline;
    while ((newline = pending.find('\n')) != std::string::npos) {
      std::vector<std::string> fields = split_tabs(pending.substr(0, newline));
      pending.erase(0, newline + 1);
      if (fields.size() != 5 || fields[0] != "run") {
        reply(reply_fd, "error unreadable command");
        continue;
      }
      std::fflush(stdout);
      std::fflush(stderr);
      pid_t child = fork();
      if (child < 0) {
        reply(reply_fd, "exited " + fields[1] + " -1");
        continue;
      }
      if (child == 0) {
        // The run writes after the bring-up lines the runner put in its log
        prctl(PR_SET_PDEATHSIG, SIGKILL);
        close(command_fd);
        close(reply_fd);
        int log = open(fields[4].c_str(), O_WRONLY | O_APPEND);
        if (log < 0) std::_Exit(4);
        dup2(log, 1);
        dup2(log, 2);
        close(log);
        forked_parts = fields[2];
        *parts = forked_parts.c_str();
        *limit_us = std::strtod(fields[3].c_str(), nullptr);
        return 1;
      }
      running[child] = fields[1];
      reply(reply_fd, "started " + fields[1] + " " + std::to_string(child));
    }
  }
  return 0;
}
